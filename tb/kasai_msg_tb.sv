`timescale 1ns / 1ps

module kasai_msg_tb;
  import kasai_tb_pkg::*;

  localparam real NOMINAL_CORE_NS = 0.853333;
  localparam real FABRIC_NS = 2.5;
  localparam real DRIVE_NS = 0.02;
  localparam real RESET_NS = 100.0;

  localparam int IDLE_CYCLES = 64;

  // the core ports follow the core pin five edges later, both ways
  localparam int CORE_RESET_CYCLES = 5;

  // the fabric domain leaves reset at the fourth edge after its pin rises
  localparam int FABRIC_RESET_CYCLES = 4;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_MAC = 2;
  localparam int SINK_PAUSED = 3;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONFIG = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_REKEY_PENDING = 16'h0010;
  localparam bit [15:0] ADDR_REKEY_ENABLE = 16'h0014;
  localparam bit [15:0] ADDR_NEXT_MISSING = 16'h0018;
  localparam bit [15:0] ADDR_FRAMES_SENT = 16'h0020;
  localparam bit [15:0] ADDR_DROP_EXHAUSTED = 16'h0024;
  localparam bit [15:0] ADDR_DROP_INVALID = 16'h0028;
  localparam bit [15:0] ADDR_KEY = 16'h0040;
  localparam bit [15:0] ADDR_SALT = 16'h0050;
  localparam bit [15:0] ADDR_SSCI = 16'h005c;
  localparam bit [15:0] ADDR_INSTALL = 16'h0060;
  localparam bit [15:0] ADDR_INSTALL_STATUS = 16'h0064;

  localparam bit [15:0] STREAM_CTRL = 16'h00;
  localparam bit [15:0] STREAM_STATE = 16'h04;
  localparam bit [15:0] STREAM_THRESHOLD_LO = 16'h08;
  localparam bit [15:0] STREAM_THRESHOLD_HI = 16'h0c;
  localparam bit [15:0] STREAM_SCI_LO = 16'h10;
  localparam bit [15:0] STREAM_SCI_HI = 16'h14;

  // ports

  logic         core_clk = 0;
  logic         fabric_clk = 0;
  logic         core_rst_n = 0;
  logic         fabric_rst_n = 0;
  logic         desc_valid = 0;
  logic [63:0]  desc_data = 0;
  logic         desc_ready;
  logic         tx_tvalid;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tready = 0;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // a single slave on the bus, so HREADY is its own HREADYOUT, except while inputs are randomized
  logic ahb_hready_random = 1;
  logic randomize_inputs = 0;
  assign ahb_hready = randomize_inputs ? ahb_hready_random : ahb_hreadyout;

  kasai_msg dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .tx_tvalid     (tx_tvalid),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tready     (tx_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings

  string test_name = "traffic";
  int    seed = 1;
  real   core_period_ns = NOMINAL_CORE_NS;
  real   fabric_phase_ns;
  int    expected_round_units = 0;
  bit    finished = 0;
  int    workload_frames = 150;
  bit    monitor_enabled = 1;

  longint unsigned cycle = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  bench_scoreboard sb;

  function automatic void fail(string message);
    sb.cycle = cycle;
    sb.fail(message);
  endfunction

  // clocks

  initial begin
    #(fabric_phase_ns);
    forever #(FABRIC_NS / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    #0.001;
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  bit [63:0] feed_data[$];
  int        feed_gap[$];
  int        gap_left = -1;
  bit        random_descriptor_data = 1;

  // output stream

  int          sink_mode = SINK_READY;
  int          sink_ready_percent = 60;
  int          mac_phase = 0;
  byte_queue_t rx_bytes;
  bit          rx_in_frame = 0;
  bit          rx_mac_frame = 0;
  longint      rx_first_taken = 0;
  longint      rx_first_offer = -1;
  longint      offer_cycle = -1;

  // what the bench drove for the edge ahead, and what it sampled for it
  bit           seen_desc_ready = 0;
  bit           seen_tvalid = 0;
  bit [127:0]   seen_tdata = 0;
  bit [15:0]    seen_tkeep = 0;
  bit           seen_tlast = 0;
  bit           driven_tready = 0;
  bit           driven_desc_valid = 0;

  longint unsigned last_accept_cycle = 0;
  longint unsigned last_tvalid_cycle = 0;
  longint unsigned last_beat_cycle = 0;
  bit              install_active = 0;

  // reset pins and their edges
  bit              core_reset_low = 0;
  bit              power_on = 1;
  longint unsigned desc_ready_high_last = 0;
  longint unsigned tvalid_high_last = 0;
  bit              reset_taken_reported = 0;
  longint unsigned worst_desc_ready_fall = 0;
  longint unsigned worst_tvalid_fall = 0;
  longint unsigned core_reset_fall = 0;
  longint unsigned core_reset_rise = 0;
  longint unsigned fabric_reset_rise = 0;
  bit              fabric_reset_low = 0;
  longint unsigned fabric_cycle = 0;

  // edges counted at the edge itself, as for the core clock
  longint unsigned fabric_edge_count = 0;
  longint unsigned fabric_reset_fall = 0;
  int              fabric_reset_count = 0;

  // results

  longint measure_bits = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  bit     measuring = 0;

  bit [15:0] rekey_enable_shadow = 0;
  bit [31:0] ctrl_shadow[16];

  // core side, once a cycle just after the edge

  // edges counted at the edge itself, so that a pin moved between an edge and its tick is placed right
  longint unsigned edge_count = 0;
  always @(posedge core_clk) edge_count++;

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    core_tick();
  end

  function automatic void core_tick();
    bit core_reset_checked;
    bit taken;
    cycle++;
    sb.cycle = cycle;
    core_reset_checked = core_reset_low && cycle >= core_reset_fall + CORE_RESET_CYCLES;

    taken = driven_desc_valid && seen_desc_ready;
    if (taken) begin
      if (core_reset_checked && !reset_taken_reported && !power_on) begin
        fail($sformatf("descriptor taken %0d cycles after core_rst_n fell", cycle - core_reset_fall));
        reset_taken_reported = 1;
      end
      accept_descriptor();
    end
    // no beat is judged while the core reset is asserted: from a random start the outputs mean
    // nothing until the reset has acted, and a frame cut by a later reset is dropped at its release
    if (seen_tvalid && driven_tready && monitor_enabled && !core_reset_low) begin
      compare_case_beat();
      take_beat();
    end

    // stream rules on the values presented at the next edge
    if (!core_reset_low && cycle > core_reset_fall + CORE_RESET_CYCLES && monitor_enabled) begin
      if (seen_tvalid && !driven_tready) begin
        if (!tx_tvalid)
          fail("tx_tvalid fell before its beat was taken");
        else if (tx_tdata != seen_tdata || tx_tkeep != seen_tkeep || tx_tlast != seen_tlast)
          fail("tx_tdata, tx_tkeep or tx_tlast changed while tx_tvalid waited for tx_tready");
      end
      if (rx_in_frame && rx_mac_frame && !tx_tvalid)
        fail("tx_tvalid fell inside a frame with the sink at one beat every six cycles");
    end
    // outputs must fall within CORE_RESET_CYCLES of the pin and stay low until it rises
    if (!core_reset_low && !power_on && monitor_enabled && cycle < core_reset_rise + CORE_RESET_CYCLES && desc_ready !== 1'b0)
      fail($sformatf("desc_ready high %0d edges after core_rst_n rose", cycle - core_reset_rise));
    if (core_reset_low && monitor_enabled && !power_on) begin
      if (desc_ready !== 1'b0) desc_ready_high_last = cycle;
      if (tx_tvalid !== 1'b0) tvalid_high_last = cycle;
    end
    seen_desc_ready = desc_ready;
    seen_tvalid = tx_tvalid;
    seen_tdata = tx_tdata;
    seen_tkeep = tx_tkeep;
    seen_tlast = tx_tlast;
    if (seen_tvalid) last_tvalid_cycle = cycle;
    if (seen_tvalid && !rx_in_frame && offer_cycle < 0) offer_cycle = longint'(cycle) + 1;

    drive_descriptor(taken);
    drive_sink();
  endfunction

  function automatic void drive_descriptor(bit taken);
    if (randomize_inputs) begin
      desc_valid = 1'($urandom);
      desc_data = {$urandom, $urandom};
      driven_desc_valid = desc_valid;
      return;
    end
    if (driven_desc_valid && !taken) return;
    driven_desc_valid = 0;
    if (feed_data.size() > 0 && !core_reset_low) begin
      if (gap_left < 0) gap_left = feed_gap[0];
      if (gap_left > 0) gap_left--;
      else begin
        driven_desc_valid = 1;
        desc_data = feed_data.pop_front();
        void'(feed_gap.pop_front());
        gap_left = -1;
      end
    end
    desc_valid = driven_desc_valid;
    if (!driven_desc_valid && random_descriptor_data) desc_data = {$urandom, $urandom};
  endfunction

  function automatic void drive_sink();
    bit ready;
    if (randomize_inputs) begin
      tx_tready = 1'($urandom);
      driven_tready = tx_tready;
      return;
    end
    mac_phase = (mac_phase + 1) % 6;
    case (sink_mode)
      SINK_READY:  ready = 1;
      SINK_RANDOM: ready = ($urandom % 100) < sink_ready_percent;
      SINK_MAC:    ready = (mac_phase == 0);
      default:     ready = 0;
    endcase
    driven_tready = ready;
    tx_tready = ready;
  endfunction

  function automatic void accept_descriptor();
    bit idle;
    idle = (cycle >= last_accept_cycle + IDLE_CYCLES || sb.accepted_count == 0)
           && cycle >= last_tvalid_cycle + IDLE_CYCLES && !rx_in_frame && !install_active;
    sb.descriptors.push_back(desc_data);
    sb.accept_cycles.push_back(cycle);
    sb.accepted_idle.push_back(idle);
    sb.accepted_count++;
    if (sb.trace) $display("TRACE cycle %0d descriptor %0d: stream %0d length %0d seed 0x%08h", cycle, sb.accepted_count - 1,
                           desc_data[3:0], desc_data[17:4], desc_data[63:32]);
    last_accept_cycle = cycle;
  endfunction

  function automatic void take_beat();
    int count = 0;
    bit gap = 0;
    if (!rx_in_frame) begin
      rx_in_frame = 1;
      rx_bytes = {};
      rx_first_taken = cycle;
      rx_first_offer = offer_cycle;
      rx_mac_frame = (sink_mode == SINK_MAC);
    end
    offer_cycle = -1;
    last_beat_cycle = cycle;
    for (int i = 0; i < 16; i++) begin
      if (seen_tkeep[i]) begin
        if (gap) fail($sformatf("tx_tkeep 0x%04h is not contiguous from bit 0", seen_tkeep));
        rx_bytes.push_back(seen_tdata[8 * i +: 8]);
        count++;
      end else gap = 1;
    end
    if (!seen_tlast && count != 16) fail($sformatf("tx_tkeep 0x%04h on a beat before tx_tlast", seen_tkeep));
    if (count == 0) fail("a beat with tx_tkeep 0");
    if (measuring) begin
      if (measure_first < 0) measure_first = cycle;
      measure_last = cycle;
      measure_bits += 8 * count;
    end
    if (seen_tlast) begin
      rx_in_frame = 0;
      sb.resolve_frame(rx_bytes, rx_first_offer, rx_first_taken);
    end
  endfunction

  // AHB-Lite master on the fabric clock

  function automatic void ahb_idle();
    if (randomize_inputs) return;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr = 16'($urandom);
    ahb_hsize = 3'd2;
    ahb_hwdata = $urandom;
  endfunction

  always @(posedge fabric_clk) begin
    #(DRIVE_NS);
    fabric_cycle++;
    if (randomize_inputs) begin
      ahb_hsel = 1'($urandom);
      ahb_haddr = 16'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hwdata = $urandom;
      ahb_hready_random = 1'($urandom);
    end
    if (fabric_reset_low && fabric_edge_count >= fabric_reset_fall + FABRIC_RESET_CYCLES) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b during the fabric reset", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b during the fabric reset", ahb_hresp));
      if (irq !== 1'b0) fail($sformatf("irq is %b during the fabric reset", irq));
    end
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(DRIVE_NS);
  endtask

  task automatic fabric_wait(int count);
    repeat (count) fabric_step();
  endtask

  task automatic core_wait(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  // one process runs every transfer, so that each call site stays small
  typedef struct packed {
    bit        write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    int        event_id;
    bit        now;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int           ahb_issued = 0;
  int           ahb_served = 0;
  bit [31:0]    ahb_result_data;
  bit           ahb_result_error;
  bit           ahb_result_cut;

  initial begin
    forever begin
      ahb_request_t request;
      bit [31:0] rdata;
      bit error;
      bit cut;
      wait (ahb_served < ahb_issued);
      request = ahb_requests.pop_front();
      if (!request.now) begin
        fabric_step();
        while (fabric_reset_low || fabric_edge_count < fabric_reset_rise + FABRIC_RESET_CYCLES - 1) fabric_step();
      end
      ahb_execute(request.write, request.address, request.wdata, request.size, request.event_id, rdata, error, cut);
      ahb_result_data = rdata;
      ahb_result_error = error;
      ahb_result_cut = cut;
      ahb_served++;
    end
  end

  task automatic ahb_call(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                          input int event_id, input bit now, output bit [31:0] rdata, output bit error, output bit cut);
    int ticket;
    ahb_requests.push_back({write, address, wdata, size, event_id, now});
    ticket = ++ahb_issued;
    wait (ahb_served == ticket);
    rdata = ahb_result_data;
    error = ahb_result_error;
    cut = ahb_result_cut;
  endtask

  // starts at once, so the caller controls the cycle of the address phase
  task automatic ahb_transfer_now(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                                  input bit [2:0] size, input int event_id,
                                  output bit [31:0] rdata, output bit error, output bit cut);
    ahb_call(write, address, wdata, size, event_id, 1, rdata, error, cut);
  endtask

  task automatic ahb_execute(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                             input bit [2:0] size, input int event_id,
                             output bit [31:0] rdata, output bit error, output bit cut);
    int resets = fabric_reset_count;
    int waited = 0;
    bit error_first = 0;
    rdata = 0;
    error = 0;
    cut = 0;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    sb.open_event(event_id);
    forever begin
      bit ready_now = ahb_hreadyout;
      fabric_step();
      // the slave may have taken the address before its own reset acted, so the write data stays
      if (fabric_reset_count != resets || fabric_reset_low) begin
        cut = 1;
        ahb_idle();
        ahb_hwdata = wdata;
        return;
      end
      if (ready_now) break;
      if (++waited > 4000) begin
        fail($sformatf("AHB address phase to 0x%04h not taken in 4000 fabric cycles", address));
        ahb_idle();
        return;
      end
    end
    ahb_idle();
    ahb_hwdata = wdata;
    waited = 0;
    forever begin
      bit ready_now = ahb_hreadyout;
      bit resp_now = ahb_hresp;
      bit [31:0] data_now = ahb_hrdata;
      fabric_step();
      if (fabric_reset_count != resets || fabric_reset_low) begin
        cut = 1;
        return;
      end
      if (ready_now) begin
        rdata = data_now;
        error = resp_now;
        if (error && !error_first) fail($sformatf("ERROR response to 0x%04h without its first cycle (HREADYOUT low)", address));
        break;
      end
      if (error_first && !resp_now) fail($sformatf("ERROR response to 0x%04h withdrawn after its first cycle", address));
      if (resp_now) error_first = 1;
      if (++waited > 4000) begin
        fail($sformatf("AHB access to 0x%04h not ended in 4000 fabric cycles", address));
        return;
      end
    end
    sb.close_event(event_id);
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              input int event_id, output bit [31:0] rdata, output bit error);
    bit cut;
    ahb_call(write, address, wdata, 3'd2, event_id, 0, rdata, error, cut);
    if (cut) fail($sformatf("AHB access to 0x%04h cut by a fabric reset the run did not expect", address));
  endtask

  task automatic do_reg_write(bit [15:0] address, bit [31:0] data, int event_id = -1);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, event_id, unused, error);
    if (error) fail($sformatf("ERROR response to a write of 0x%08h to 0x%04h", data, address));
    if (address == ADDR_FRAMES_SENT) sb.frames_seen_since_write = 0;
  endtask

  task automatic do_reg_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(0, address, 0, -1, data, error);
    if (error) fail($sformatf("ERROR response to a read of 0x%04h", address));
  endtask

  task automatic do_reg_check(string what, bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    do_reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  function automatic bit [15:0] stream_address(int stream, bit [15:0] offset);
    return 16'h1000 + 16'(stream) * 16'h40 + offset;
  endfunction

  function automatic bit [15:0] pn_address(int stream, int an, bit high);
    return stream_address(stream, 16'h20 + 16'(an) * 16'h8 + (high ? 16'h4 : 16'h0));
  endfunction

  // stream set-up

  task automatic do_write_ctrl(int stream, bit enable, bit prbs, int header_length, int an);
    bit [31:0] value = {14'b0, 2'(an), 8'(header_length), 6'b0, prbs, enable};
    int id = sb.create_event(EVENT_CTRL, stream, an, 64'(value), 0);
    do_reg_write(stream_address(stream, STREAM_CTRL), value, id);
    ctrl_shadow[stream] = value;
  endtask

  task automatic do_set_enable(int stream, bit enable);
    bit [31:0] value = ctrl_shadow[stream];
    do_write_ctrl(stream, enable, value[1], value[15:8], value[17:16]);
  endtask

  task automatic do_write_threshold(int stream, bit [63:0] value);
    int id = sb.create_event(EVENT_THRESHOLD, stream, 0, value, 0);
    do_reg_write(stream_address(stream, STREAM_THRESHOLD_LO), value[31:0]);
    do_reg_write(stream_address(stream, STREAM_THRESHOLD_HI), value[63:32], id);
  endtask

  task automatic do_write_pn(int stream, int an, bit [63:0] value);
    int id = sb.create_event(EVENT_PN_WRITE, stream, an, value, 0);
    do_reg_write(pn_address(stream, an, 0), value[31:0]);
    do_reg_write(pn_address(stream, an, 1), value[63:32], id);
  endtask

  task automatic do_read_pn(input int stream, input int an, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    do_reg_read(pn_address(stream, an, 0), low);
    do_reg_read(pn_address(stream, an, 1), high);
    value = {high, low};
  endtask

  task automatic do_write_sci(int stream, bit [63:0] sci);
    do_reg_write(stream_address(stream, STREAM_SCI_LO), sci[31:0]);
    do_reg_write(stream_address(stream, STREAM_SCI_HI), sci[63:32]);
    sb.scis[stream] = sci;
  endtask

  task automatic do_write_template(int stream, int header_length);
    for (int line = 0; line < (header_length + 15) / 16; line++)
      for (int word = 0; word < 4; word++) begin
        bit [31:0] value = $urandom;
        for (int b = 0; b < 4; b++) sb.templates[stream][16 * line + 4 * word + b] = value[31 - 8 * b -: 8];
        do_reg_write(16'h8000 + 16'(stream) * 16'h100 + 16'(16 * line + 4 * word), value);
      end
  endtask

  function automatic int new_key();
    sb.keys.push_back(make_key_record({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom}, $urandom));
    return sb.keys.size() - 1;
  endfunction

  task automatic do_stage_key(int key_id);
    key_record_t k = sb.keys[key_id];
    for (int i = 0; i < 4; i++) do_reg_write(ADDR_KEY + 16'(4 * i), k.key[127 - 32 * i -: 32]);
    for (int i = 0; i < 3; i++) do_reg_write(ADDR_SALT + 16'(4 * i), k.salt[95 - 32 * i -: 32]);
    do_reg_write(ADDR_SSCI, k.ssci);
  endtask

  // returns the event of the INSTALL write; its outcome is read by wait_install
  task automatic do_start_install(input int stream, input int an, input int key_id, output int id);
    do_stage_key(key_id);
    id = sb.create_event(EVENT_INSTALL, stream, an, 0, key_id);
    install_active = 1;
    do_reg_write(ADDR_INSTALL, {26'b0, 2'(an), 4'(stream)}, id);
  endtask

  task automatic do_wait_install(input int id, output bit rejected);
    bit [31:0] status;
    int polls = 0;
    do begin
      do_reg_read(ADDR_INSTALL_STATUS, status);
      if (++polls > 2000) begin
        fail($sformatf("install of stream %0d AN %0d still busy after 2000 polls", sb.events[id].stream, sb.events[id].an));
        break;
      end
    end while (status[0]);
    sb.close_done(id);
    if (sb.trace) $display("TRACE cycle %0d INSTALL_STATUS 0x%08h after %0d polls, %0d descriptors accepted", cycle, status, polls, sb.accepted_count);
    rejected = status[1];
    if (status[7:4] != sb.events[id].stream || status[9:8] != sb.events[id].an)
      fail($sformatf("INSTALL_STATUS 0x%08h names another command than stream %0d AN %0d", status, sb.events[id].stream, sb.events[id].an));
    if (!rejected && !status[2]) fail($sformatf("INSTALL_STATUS 0x%08h: not busy, not rejected and not done", status));
    if (rejected && status[2]) fail($sformatf("INSTALL_STATUS 0x%08h: rejected and done", status));
    sb.deferred_install.push_back(id);
    sb.deferred_rejected.push_back(rejected);
    install_active = 0;
  endtask

  task automatic do_install(int stream, int an, int key_id, bit expect_accepted = 1);
    int id;
    bit rejected;
    do_start_install(stream, an, key_id, id);
    do_wait_install(id, rejected);
    if (rejected == expect_accepted)
      fail($sformatf("install of stream %0d AN %0d was %s", stream, an, rejected ? "rejected" : "accepted"));
  endtask

  // a disabled stream with its template, SCI, threshold, keys on the listed ANs and PNs
  task automatic do_setup_stream(int stream, int header_length, bit prbs, bit [63:0] threshold,
                              int an, bit [3:0] installed, bit [63:0] first_pn);
    do_write_ctrl(stream, 0, prbs, header_length, an);
    do_write_threshold(stream, threshold);
    do_write_sci(stream, {$urandom, $urandom} & ~64'hf | 64'(stream));
    do_write_template(stream, header_length);
    for (int k = 0; k < 4; k++) begin
      int a = (an + k) % 4;
      if (installed[a]) do_install(stream, a, new_key());
      if (installed[a]) do_write_pn(stream, a, first_pn + 64'(k) * 64'h1_0000);
    end
  endtask

  // traffic

  function automatic bit [63:0] make_descriptor(int stream, int length, bit [31:0] seed_value);
    return {seed_value, 14'b0, 14'(length), 4'(stream)};
  endfunction

  function automatic void send(int stream, int length, int gap = 0);
    feed_data.push_back(make_descriptor(stream, length, $urandom));
    feed_gap.push_back(gap);
  endfunction

  function automatic int pick_length(int header_length, int kind);
    case (kind)
      0: return random_range(header_length, header_length + 80);
      1: return random_range(header_length > 64 ? header_length : 64, 1518);
      default: return random_range(1518, 9600);
    endcase
  endfunction

  task automatic wait_feed_empty();
    int waited = 0;
    while (feed_data.size() > 0 || driven_desc_valid) begin
      core_wait(1);
      if (++waited > 400000) begin
        fail("descriptors not taken in 400000 cycles");
        feed_data = {};
        feed_gap = {};
        break;
      end
    end
  endtask

  // every frame out and the model through every descriptor, then the irq level
  task automatic do_drain();
    int waited = 0;
    logic level;
    wait_feed_empty();
    while (cycle < last_accept_cycle + 200 || cycle < last_tvalid_cycle + 200 || rx_in_frame) begin
      core_wait(1);
      if (++waited > 400000) begin
        fail("output did not go quiet in 400000 cycles");
        break;
      end
    end
    sb.flush_model();
    fabric_wait(16);
    level = sb.expected_irq(rekey_enable_shadow);
    if (level !== 1'bx && irq !== level) fail($sformatf("irq is %b, expected %b", irq, level));
  endtask

  task automatic do_check_counters();
    bit [31:0] value;
    do_drain();
    do_reg_read(ADDR_FRAMES_SENT, value);
    if (value != 32'(sb.frames_seen_since_write))
      fail($sformatf("FRAMES_SENT read %0d, expected %0d", value, sb.frames_seen_since_write));
    do_reg_read(ADDR_DROP_INVALID, value);
    sb.observe("DROP_INVALID", OBS_DROP_INVALID, 0, 0, 64'(value), '1);
    do_reg_read(ADDR_DROP_EXHAUSTED, value);
    sb.observe("DROP_EXHAUSTED", OBS_DROP_EXHAUSTED, 0, 0, 64'(value), '1);
    do_reg_read(ADDR_REKEY_PENDING, value);
    sb.observe("REKEY_PENDING", OBS_REKEY_PENDING, 0, 0, 64'(value), 64'hffff);
    do_reg_read(ADDR_NEXT_MISSING, value);
    sb.observe("NEXT_MISSING", OBS_NEXT_MISSING, 0, 0, 64'(value), 64'hffff);
  endtask

  task automatic do_check_stream(int stream, bit [3:0] pn_ans = 4'hf);
    bit [31:0] value;
    bit [63:0] pn;
    do_drain();
    do_reg_read(stream_address(stream, STREAM_STATE), value);
    sb.observe($sformatf("STATE of stream %0d", stream), OBS_STATE, stream, 0, 64'(value), 64'h13);
    for (int an = 0; an < 4; an++)
      if (pn_ans[an]) begin
        do_read_pn(stream, an, pn);
        sb.observe($sformatf("PN of stream %0d AN %0d", stream, an), OBS_PN, stream, an, pn, '1);
      end
  endtask

  task automatic do_clear_pending(bit [15:0] rekey, bit [15:0] missing);
    int id;
    id = sb.create_event(EVENT_CLEAR_REKEY, 0, 0, 64'(rekey), 0);
    do_reg_write(ADDR_REKEY_PENDING, 32'(rekey), id);
    id = sb.create_event(EVENT_CLEAR_MISSING, 0, 0, 64'(missing), 0);
    do_reg_write(ADDR_NEXT_MISSING, 32'(missing), id);
  endtask

  task automatic do_set_rekey_enable(bit [15:0] mask);
    do_reg_write(ADDR_REKEY_ENABLE, 32'(mask));
    rekey_enable_shadow = mask;
  endtask

  // resets

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_reset_low = 1;
    core_reset_fall = edge_count;
    desc_ready_high_last = cycle;
    tvalid_high_last = cycle;
  endtask

  // the block discards whatever it held, so the bench drops the cut frame and every
  // descriptor without a finished frame; packet numbers they may have used are re-read
  task automatic release_core_reset();
    if (!power_on) begin
      if (desc_ready_high_last == cycle || tvalid_high_last == cycle)
        fail("desc_ready or tx_tvalid still high at the end of the core reset");
      if (desc_ready_high_last + 1 - core_reset_fall > worst_desc_ready_fall)
        worst_desc_ready_fall = desc_ready_high_last + 1 - core_reset_fall;
      if (tvalid_high_last + 1 - core_reset_fall > worst_tvalid_fall)
        worst_tvalid_fall = tvalid_high_last + 1 - core_reset_fall;
    end
    power_on = 0;
    core_reset_rise = edge_count;
    note_discarded();
    core_rst_n = 1;
    core_reset_low = 0;
    core_reset_fall = cycle;
    rx_in_frame = 0;
    rx_bytes = {};
    offer_cycle = -1;
    feed_data = {};
    feed_gap = {};
    desc_valid = 0;
    driven_desc_valid = 0;
    gap_left = -1;
    begin
      context_model kept = sb.hypotheses[0];
      sb.hypotheses = {};
      sb.hypotheses.push_back(kept);
    end
    sb.hypotheses[0].reset_control();
    sb.hypotheses[0].next_descriptor = sb.accepted_count;
    sb.descriptor_reset_floor = sb.accepted_count;
    sb.events = {};
    sb.open_events = {};
    sb.deferred_install = {};
    sb.deferred_rejected = {};
    rekey_enable_shadow = 0;
    sb.frames_seen_since_write = 0;
    install_active = 0;
    for (int s = 0; s < 16; s++) ctrl_shadow[s] = 0;
  endtask

  task automatic core_reset_pulse(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask


  always @(posedge fabric_clk) fabric_edge_count++;

  // the pin and its bookkeeping move together, since a process woken by the pin would run too late
  task automatic set_fabric_reset(bit asserted);
    fabric_rst_n = !asserted;
    if (asserted && !fabric_reset_low) begin
      fabric_reset_low = 1;
      fabric_reset_fall = fabric_edge_count;
      fabric_reset_count++;
    end
    if (!asserted && fabric_reset_low) begin
      fabric_reset_low = 0;
      fabric_reset_rise = fabric_edge_count;
    end
  endtask

  task automatic do_wait_core_running();
    bit [31:0] status;
    int polls = 0;
    do begin
      do_reg_read(ADDR_STATUS, status);
      if (++polls > 200) begin
        fail("STATUS never showed the core running");
        break;
      end
    end while (!status[0]);
  endtask

  // the PNs left in memory by descriptors that a core reset discarded
  bit [63:0] pn_before_reset[64];
  int        discarded_per_stream[16];

  function automatic void note_discarded();
    for (int s = 0; s < 16; s++) discarded_per_stream[s] = 0;
    for (int i = sb.hypotheses[0].next_descriptor; i < sb.accepted_count; i++)
      discarded_per_stream[sb.descriptors[i][3:0]]++;
    for (int i = 0; i < 64; i++) pn_before_reset[i] = sb.hypotheses[0].pn[i];
  endfunction

  // a discarded descriptor may have used its PN before the reset, never more than once
  task automatic do_resync_pn(int stream);
    bit [63:0] pn;
    for (int an = 0; an < 4; an++) begin
      bit [63:0] low = pn_before_reset[{4'(stream), 2'(an)}];
      do_read_pn(stream, an, pn);
      if (low != 0 && (pn - low > 64'(discarded_per_stream[stream]) || (pn == 0 && low + 64'(discarded_per_stream[stream]) < low)))
        fail($sformatf("PN of stream %0d AN %0d is 0x%016h after the core reset; it was 0x%016h with %0d descriptors discarded",
                       stream, an, pn, low, discarded_per_stream[stream]));
      foreach (sb.hypotheses[k]) sb.hypotheses[k].pn[{4'(stream), 2'(an)}] = pn;
    end
  endtask

  // the bench's register and model operations run in one process, so that each call site stays small

  localparam int OP_REG_WRITE = 0;
  localparam int OP_REG_READ = 1;
  localparam int OP_REG_CHECK = 2;
  localparam int OP_WRITE_CTRL = 3;
  localparam int OP_SET_ENABLE = 4;
  localparam int OP_WRITE_THRESHOLD = 5;
  localparam int OP_WRITE_PN = 6;
  localparam int OP_READ_PN = 7;
  localparam int OP_WRITE_SCI = 8;
  localparam int OP_WRITE_TEMPLATE = 9;
  localparam int OP_STAGE_KEY = 10;
  localparam int OP_START_INSTALL = 11;
  localparam int OP_WAIT_INSTALL = 12;
  localparam int OP_INSTALL = 13;
  localparam int OP_SETUP_STREAM = 14;
  localparam int OP_DRAIN = 15;
  localparam int OP_CHECK_COUNTERS = 16;
  localparam int OP_CHECK_STREAM = 17;
  localparam int OP_CLEAR_PENDING = 18;
  localparam int OP_SET_REKEY_ENABLE = 19;
  localparam int OP_WAIT_CORE_RUNNING = 20;
  localparam int OP_RESYNC_PN = 21;

  int        op_kind;
  int        op_a;
  int        op_b;
  int        op_c;
  int        op_d;
  int        op_e;
  bit [63:0] op_v;
  bit [63:0] op_w;
  string     op_text;
  int        op_issued = 0;
  int        op_served = 0;
  bit [63:0] op_result;
  bit        op_flag;

  task automatic op(int kind, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0,
                    bit [63:0] v = 0, bit [63:0] w = 0, string text = "");
    if (op_issued != op_served) fail("two bench operations at once");
    op_kind = kind;
    op_a = a;
    op_b = b;
    op_c = c;
    op_d = d;
    op_e = e;
    op_v = v;
    op_w = w;
    op_text = text;
    op_issued++;
    wait (op_served == op_issued);
  endtask

  initial begin
    forever begin
      bit [31:0] data;
      bit [63:0] wide;
      int id;
      bit flag;
      wait (op_served < op_issued);
      case (op_kind)
        OP_REG_WRITE:         do_reg_write(16'(op_a), 32'(op_v), op_b);
        OP_REG_READ:          begin do_reg_read(16'(op_a), data); op_result = 64'(data); end
        OP_REG_CHECK:         do_reg_check(op_text, 16'(op_a), 32'(op_v), 32'(op_w));
        OP_WRITE_CTRL:        do_write_ctrl(op_a, op_b[0], op_c[0], op_d, op_e);
        OP_SET_ENABLE:        do_set_enable(op_a, op_b[0]);
        OP_WRITE_THRESHOLD:   do_write_threshold(op_a, op_v);
        OP_WRITE_PN:          do_write_pn(op_a, op_b, op_v);
        OP_READ_PN:           begin do_read_pn(op_a, op_b, wide); op_result = wide; end
        OP_WRITE_SCI:         do_write_sci(op_a, op_v);
        OP_WRITE_TEMPLATE:    do_write_template(op_a, op_b);
        OP_STAGE_KEY:         do_stage_key(op_a);
        OP_START_INSTALL:     begin do_start_install(op_a, op_b, op_c, id); op_result = 64'(id); end
        OP_WAIT_INSTALL:      begin do_wait_install(op_a, flag); op_flag = flag; end
        OP_INSTALL:           do_install(op_a, op_b, op_c, op_d[0]);
        OP_SETUP_STREAM:      do_setup_stream(op_a, op_b, op_c[0], op_v, op_d, 4'(op_e), op_w);
        OP_DRAIN:             do_drain();
        OP_CHECK_COUNTERS:    do_check_counters();
        OP_CHECK_STREAM:      do_check_stream(op_a, 4'(op_b));
        OP_CLEAR_PENDING:     do_clear_pending(16'(op_a), 16'(op_b));
        OP_SET_REKEY_ENABLE:  do_set_rekey_enable(16'(op_a));
        OP_WAIT_CORE_RUNNING: do_wait_core_running();
        OP_RESYNC_PN:         do_resync_pn(op_a);
        default:              fail("unknown bench operation");
      endcase
      op_served++;
    end
  end

  task automatic reg_write(bit [15:0] address, bit [31:0] data, int event_id = -1);
    op(OP_REG_WRITE, int'(address), event_id, 0, 0, 0, 64'(data));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    op(OP_REG_READ, int'(address));
    data = op_result[31:0];
  endtask

  task automatic reg_check(string what, bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    op(OP_REG_CHECK, int'(address), 0, 0, 0, 0, 64'(expected), 64'(mask), what);
  endtask

  task automatic write_ctrl(int stream, bit enable, bit prbs, int header_length, int an);
    op(OP_WRITE_CTRL, stream, int'(enable), int'(prbs), header_length, an);
  endtask

  task automatic set_enable(int stream, bit enable);
    op(OP_SET_ENABLE, stream, int'(enable));
  endtask

  task automatic write_threshold(int stream, bit [63:0] value);
    op(OP_WRITE_THRESHOLD, stream, 0, 0, 0, 0, value);
  endtask

  task automatic write_pn(int stream, int an, bit [63:0] value);
    op(OP_WRITE_PN, stream, an, 0, 0, 0, value);
  endtask

  task automatic read_pn(input int stream, input int an, output bit [63:0] value);
    op(OP_READ_PN, stream, an);
    value = op_result;
  endtask

  task automatic write_sci(int stream, bit [63:0] sci);
    op(OP_WRITE_SCI, stream, 0, 0, 0, 0, sci);
  endtask

  task automatic write_template(int stream, int header_length);
    op(OP_WRITE_TEMPLATE, stream, header_length);
  endtask

  task automatic stage_key(int key_id);
    op(OP_STAGE_KEY, key_id);
  endtask

  task automatic start_install(input int stream, input int an, input int key_id, output int id);
    op(OP_START_INSTALL, stream, an, key_id);
    id = int'(op_result);
  endtask

  task automatic wait_install(input int id, output bit rejected);
    op(OP_WAIT_INSTALL, id);
    rejected = op_flag;
  endtask

  task automatic install(int stream, int an, int key_id, bit expect_accepted = 1);
    op(OP_INSTALL, stream, an, key_id, int'(expect_accepted));
  endtask

  task automatic setup_stream(int stream, int header_length, bit prbs, bit [63:0] threshold,
                              int an, bit [3:0] installed, bit [63:0] first_pn);
    op(OP_SETUP_STREAM, stream, header_length, int'(prbs), an, int'(installed), threshold, first_pn);
  endtask

  task automatic drain();
    op(OP_DRAIN);
  endtask

  task automatic check_counters();
    op(OP_CHECK_COUNTERS);
  endtask

  task automatic check_stream(int stream, bit [3:0] pn_ans = 4'hf);
    op(OP_CHECK_STREAM, stream, int'(pn_ans));
  endtask

  task automatic clear_pending(bit [15:0] rekey, bit [15:0] missing);
    op(OP_CLEAR_PENDING, int'(rekey), int'(missing));
  endtask

  task automatic set_rekey_enable(bit [15:0] mask);
    op(OP_SET_REKEY_ENABLE, int'(mask));
  endtask

  task automatic wait_core_running();
    op(OP_WAIT_CORE_RUNNING);
  endtask

  task automatic resync_pn(int stream);
    op(OP_RESYNC_PN, stream);
  endtask

  // self-check of the cipher functions

  task automatic check_cipher();
    round_keys_t rk;
    bit [127:0] result;
    byte_queue_t aad;
    byte_queue_t plain;
    byte_queue_t cipher;
    bit [127:0] tag;
    bit [127:0] chunk;
    bit [479:0] gcm_plain = 480'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39;
    bit [479:0] gcm_cipher = 480'h42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091;
    bit [159:0] gcm_aad = 160'hfeedfacedeadbeeffeedfacedeadbeefabaddad2;

    // FIPS-197, Appendix C.1 (AES-128)
    rk = expand_key(128'h000102030405060708090a0b0c0d0e0f);
    result = aes_encrypt(rk, 128'h00112233445566778899aabbccddeeff);
    if (result != 128'h69c4e0d86a7b0430d8cdb78070b4c55a) fail($sformatf("bench AES-128 gives 0x%032h", result));

    // The Galois/Counter Mode of Operation (GCM), Appendix B, test case 4
    rk = expand_key(128'hfeffe9928665731c6d6a8f9467308308);
    for (int i = 0; i < 20; i++) aad.push_back(gcm_aad[159 - 8 * i -: 8]);
    for (int i = 0; i < 60; i++) plain.push_back(gcm_plain[479 - 8 * i -: 8]);
    gcm_encrypt(rk, 96'hcafebabefacedbaddecaf888, aad, plain, cipher, tag);
    for (int i = 0; i < 60; i++)
      if (cipher[i] != gcm_cipher[479 - 8 * i -: 8]) begin
        fail($sformatf("bench GCM ciphertext byte %0d is 0x%02h", i, cipher[i]));
        break;
      end
    if (tag != 128'h5bc94fbc3221a5db94fae95ae7121a47) fail($sformatf("bench GCM tag is 0x%032h", tag));
  endtask

  // runs

  task automatic wait_quiet();
    int waited = 0;
    while (cycle < last_accept_cycle + IDLE_CYCLES + 2 || cycle < last_tvalid_cycle + IDLE_CYCLES + 2 || rx_in_frame
           || feed_data.size() > 0 || driven_desc_valid) begin
      core_wait(1);
      if (++waited > 400000) begin
        fail("block never went idle");
        break;
      end
    end
  endtask

  // frames into an idle block with the sink ready, for first_beat_cycles
  task automatic isolated_frames(int stream, int count, int shortest, int longest);
    int saved = sink_mode;
    sink_mode = SINK_READY;
    repeat (count) begin
      wait_quiet();
      send(stream, random_range(shortest, longest));
      wait_feed_empty();
    end
    wait_quiet();
    sink_mode = saved;
  endtask

  task automatic random_traffic(int streams[$], int count, int max_gap, int long_percent);
    repeat (count) begin
      int stream = streams[$urandom % streams.size()];
      int header_length = ctrl_shadow[stream][15:8];
      int kind = ($urandom % 100) < long_percent ? 2 : int'($urandom % 2);
      int roll = $urandom % 100;
      int length = pick_length(header_length, kind);
      if (roll == 0) length = header_length - 1;
      if (roll == 1) length = 9601;
      if (roll == 2) length = 13;
      if (roll == 3) stream = 7;
      send(stream, length, random_range(0, max_gap));
    end
  endtask

  task automatic run_traffic();
    int streams[$] = '{2, 3, 5, 8, 11, 15};
    int header_lengths[6] = '{14, 18, 22, 30, 60, 255};
    for (int k = 0; k < 6; k++) begin
      bit [63:0] first = 64'(random_range(1, 1000)) << (k * 6);
      // streams 2 and 5 switch over among the others' frames
      bit [63:0] threshold = (k == 0 || k == 2) ? first + 64'(random_range(10, 40)) : '1;
      setup_stream(streams[k], header_lengths[k], k % 2, threshold, k % 4, (k == 0 || k == 2) ? 4'b0011 << (k % 4) : 4'b0001 << (k % 4), first);
      set_enable(streams[k], 1);
    end
    setup_stream(7, 20, 0, '1, 0, 4'b0001, 1);
    set_rekey_enable(16'h0024);
    isolated_frames(3, 3, 18, 200);

    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    random_traffic(streams, 250, 2, 2);
    check_counters();
    foreach (streams[k]) check_stream(streams[k]);

    // one beat in six: tvalid must never fall inside a frame
    sink_mode = SINK_MAC;
    random_traffic(streams, 50, 1, 4);
    send(2, 9600, 0);
    send(5, 9600, 0);
    send(8, 64, 0);
    check_counters();
    clear_pending(16'hffff, 16'hffff);
    foreach (streams[k]) check_stream(streams[k]);
    check_counters();
  endtask

  // R5: back-to-back descriptors of one stream across the threshold, in every alignment with C0 and C1
  task automatic threshold_case(int stream, int an, int gap, int position, bit interleave, bit next_past, int other);
    bit [63:0] first = 64'(random_range(1, 1 << 20)) << 16;
    int next_an = (an + 1) % 4;
    set_enable(stream, 0);
    drain();
    write_ctrl(stream, 0, ctrl_shadow[stream][1], ctrl_shadow[stream][15:8], an);
    install(stream, an, new_key());
    install(stream, next_an, new_key());
    write_threshold(stream, first + 64'(position));
    write_pn(stream, an, first);
    // a PN on the new AN already past the threshold tempts a second switchover from stale state
    write_pn(stream, next_an, next_past ? first + 64'h100 : first - 64'h1000);
    set_enable(stream, 1);
    for (int i = 0; i < 6; i++) begin
      send(stream, random_range(14, 40), gap);
      if (interleave && i % 2 == 0) send(other, random_range(14, 40), 0);
    end
    check_stream(stream, 4'b0001 << an | 4'b0001 << next_an);
    check_counters();
    clear_pending(16'hffff, 16'hffff);
  endtask

  task automatic run_threshold();
    int an = 0;
    bit [63:0] top;
    setup_stream(4, 14, 0, '1, 0, 4'b0001, 1);
    setup_stream(6, 22, 1, '1, 0, 4'b0001, 1);
    set_enable(6, 1);
    set_enable(4, 1);
    set_rekey_enable(16'h0010);
    isolated_frames(4, 2, 14, 60);
    for (int gap = 0; gap < 4; gap++)
      for (int position = 0; position < 3; position++)
        for (int variant = 0; variant < 2; variant++) begin
          threshold_case(4, an, gap, position, variant, (gap + position + variant) % 2, 6);
          an = sb.hypotheses[0].current_an[4];
        end

    // R7: exhaustion near 2^64, then a switchover by the dropped descriptor
    top = '1;
    setup_stream(9, 18, 1, top - 64'd1, 0, 4'b0001, 1);
    write_pn(9, 0, top - 64'd2);
    set_enable(9, 1);
    for (int i = 0; i < 5; i++) send(9, random_range(18, 100), 0);
    send(6, 30, 0);
    for (int i = 0; i < 2; i++) send(9, random_range(18, 100), 2);
    check_counters();
    check_stream(9, 4'b0001);
    install(9, 1, new_key());
    write_pn(9, 1, 64'd7);
    for (int i = 0; i < 4; i++) send(9, random_range(18, 100), 0);
    check_counters();
    check_stream(9, 4'b0011);

    // exhaustion reached by back-to-back descriptors, with the next association ready
    write_threshold(9, '1);
    install(9, 2, new_key());
    write_pn(9, 1, top - 64'd1);
    write_pn(9, 2, 64'd1);
    for (int i = 0; i < 6; i++) send(9, random_range(18, 40), 0);
    check_counters();
    check_stream(9, 4'b0110);
  endtask

  // R9: an install issued in each cycle around a switchover
  task automatic install_race(int stream, int offset, int old_key);
    bit [63:0] first = 64'(random_range(1, 1 << 20)) << 8;
    int id;
    int key;
    bit rejected;
    set_enable(stream, 0);
    drain();
    write_ctrl(stream, 0, 0, 14, 0);
    install(stream, 1, old_key);
    write_threshold(stream, first + 3);
    write_pn(stream, 0, first);
    write_pn(stream, 1, first + 64'h10000);
    set_enable(stream, 1);
    key = new_key();
    stage_key(key);
    fabric_step();
    fork
      begin
        core_wait(offset > 0 ? offset : 1);
        for (int i = 0; i < 10; i++) send(stream, 14, 0);
      end
      begin
        if (offset < 0) core_wait(-offset);
        id = sb.create_event(EVENT_INSTALL, stream, 1, 0, key);
        install_active = 1;
        reg_write(ADDR_INSTALL, {26'b0, 2'd1, 4'(stream)}, id);
      end
    join
    wait_install(id, rejected);
    check_stream(stream, 4'b0011);
    check_counters();
    clear_pending(16'hffff, 16'hffff);
  endtask

  // R3: the INSTALL write of disabled stream 12 goes 'offset' core cycles after the descriptor of
  // a 1,518-byte frame, or before it when negative
  task automatic install_at_frame_start(int offset, int key);
    int id;
    bit rejected;
    fabric_step();
    fork
      begin
        core_wait(offset < 0 ? -offset : 1);
        send(6, 1518, 0);
      end
      begin
        if (offset > 0) core_wait(offset);
        id = sb.create_event(EVENT_INSTALL, 12, offset & 1, 0, key);
        install_active = 1;
        reg_write(ADDR_INSTALL, {26'b0, 2'(offset & 1), 4'd12}, id);
      end
    join
    wait_install(id, rejected);
    if (rejected) fail($sformatf("install of disabled stream 12 rejected (offset %0d)", offset));
    drain();
  endtask

  task automatic install_staged(int stream, int an, int key);
    int id;
    bit rejected;
    id = sb.create_event(EVENT_INSTALL, stream, an, 0, key);
    install_active = 1;
    reg_write(ADDR_INSTALL, {26'b0, 2'(an), 4'(stream)}, id);
    wait_install(id, rejected);
    if (rejected) fail($sformatf("install of stream %0d AN %0d rejected", stream, an));
  endtask

  // every stream is taken from AN 0 to AN 3, and each install is written while frames of its own
  // (stream, AN[0]) may still be in flight. An in-use count that never returns to zero leaves the
  // install busy, and one that reaches zero early lets round keys change under a frame.
  task automatic rekey_every_stream();
    int keys[4];
    foreach (keys[an]) keys[an] = new_key();
    for (int s = 0; s < 16; s++)
      if (ctrl_shadow[s][0]) set_enable(s, 0);
    drain();

    // AN 0 current, AN 1 next, one key for each AN
    for (int s = 0; s < 16; s++) begin
      bit [63:0] base = 64'(s + 1) << 40;
      write_ctrl(s, 0, s % 2, 14 + 4 * (s % 4), 0);
      write_threshold(s, base + 64'd1);
      write_sci(s, {$urandom, $urandom} & ~64'hf | 64'(s));
      write_template(s, 14 + 4 * (s % 4));
      for (int an = 0; an < 4; an++) write_pn(s, an, base + 64'(an) * 64'h1000);
    end
    for (int an = 0; an < 2; an++) begin
      stage_key(keys[an]);
      for (int s = 0; s < 16; s++) install_staged(s, an, keys[an]);
    end
    for (int s = 0; s < 16; s++) set_enable(s, 1);

    // three frames of each stream, then the install of the AN after the one they switched to
    for (int an = 2; an < 5; an++) begin
      if (an < 4) stage_key(keys[an]);
      for (int round = 0; round < 3; round++)
        for (int s = 0; s < 16; s++) send(s, random_range(14 + 4 * (s % 4), 70), 0);
      wait_feed_empty();
      if (an < 4)
        for (int s = 0; s < 16; s++) install_staged(s, an, keys[an]);
    end
    check_counters();
    for (int s = 0; s < 16; s++) check_stream(s, 4'b1100);
    clear_pending(16'hffff, 16'hffff);
  endtask

  task automatic run_install();
    int id;
    bit rejected;
    bit [31:0] status;
    int old_key;
    int key;
    setup_stream(1, 14, 0, '1, 0, 4'b0001, 1);
    setup_stream(6, 22, 1, '1, 0, 4'b0001, 1);
    setup_stream(10, 18, 0, '1, 0, 4'b0000, 1);
    setup_stream(12, 30, 1, '1, 0, 4'b0000, 1);
    set_enable(1, 1);
    set_enable(6, 1);
    isolated_frames(1, 2, 14, 100);

    // R2: install, then at once traffic past the threshold
    write_threshold(1, 64'd1);
    write_pn(1, 1, 64'h7_0000_0000);
    start_install(1, 1, new_key(), id);
    if (sb.trace) $display("TRACE cycle %0d INSTALL written", cycle);
    for (int i = 0; i < 160; i++) send(1, 14, 0);
    wait_install(id, rejected);
    if (rejected) fail("install of the next AN of an enabled stream rejected");
    check_stream(1, 4'b0011);
    check_counters();
    clear_pending(16'hffff, 16'hffff);

    // R4: installs on stream 10 while stream 1 sends minimum frames back to back
    write_threshold(1, '1);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 120; i++) send(1, 14, 0);
      install(10, round % 2, new_key());
    end
    wait_feed_empty();
    write_pn(10, 0, 64'd100);
    write_pn(10, 1, 64'd200);
    write_threshold(10, 64'd102);
    set_enable(10, 1);
    for (int i = 0; i < 8; i++) send(10, random_range(18, 300), 1);
    check_stream(10, 4'b0011);
    check_counters();
    clear_pending(16'hffff, 16'hffff);

    // R3: installs during maximum-length frames with the sink at one beat in six
    sink_mode = SINK_MAC;
    for (int round = 0; round < 2; round++) begin
      send(6, 9600, 0);
      send(1, 14, 0);
      while (!rx_in_frame) core_wait(1);
      core_wait(random_range(20, 400));
      install(12, round, new_key());
      install(6, sb.hypotheses[0].current_an[6] + 2'd1, new_key());
      drain();
    end

    // R3: round-key writes that start while a frame's first blocks are injected, when the output
    // has the least keystream in hand. One staged key serves every install of the sweep.
    key = new_key();
    stage_key(key);
    for (int offset = -9; offset <= 57; offset += 3)
      install_at_frame_start(offset, key);
    sink_mode = SINK_READY;
    check_counters();

    // R8 and S1: install the current AN of a disabled stream again, then AN 1 and AN 0 in that order
    set_enable(10, 0);
    drain();
    write_ctrl(10, 0, 0, 18, 0);
    install(10, 0, new_key());
    check_stream(10, 4'b0001);
    install(10, 1, new_key());
    install(10, 0, new_key());
    check_stream(10, 4'b0011);
    write_pn(10, 0, 64'd1000);
    write_pn(10, 1, 64'd5000);
    write_threshold(10, 64'd1003);
    set_enable(10, 1);
    for (int i = 0; i < 8; i++) send(10, random_range(18, 200), 0);
    check_stream(10, 4'b0011);
    check_counters();
    clear_pending(16'hffff, 16'hffff);

    // S2: a frame held by a paused sink keeps its keys; an install of its (stream, AN[0]) waits
    sink_mode = SINK_PAUSED;
    old_key = sb.hypotheses[0].key_id[{4'd6, sb.hypotheses[0].current_an[6]}];
    send(6, 9600, 0);
    wait_feed_empty();
    core_wait(600);
    set_enable(6, 0);
    start_install(6, sb.hypotheses[0].current_an[6], new_key(), id);
    core_wait(300);
    reg_read(ADDR_INSTALL_STATUS, status);
    if (!status[0]) fail("install finished while a frame of its (stream, AN[0]) was held by the sink");
    // a second command while busy is rejected and changes nothing
    stage_key(new_key());
    reg_write(ADDR_INSTALL, {26'b0, 2'd1, 4'd12});
    reg_read(ADDR_INSTALL_STATUS, status);
    if (!status[0] || !status[1] || status[7:4] != 4'd12)
      fail($sformatf("INSTALL while busy: INSTALL_STATUS 0x%08h, expected busy and rejected for stream 12", status));
    sink_mode = SINK_READY;
    do reg_read(ADDR_INSTALL_STATUS, status); while (status[0]);
    sb.close_done(id);
    sb.deferred_install.push_back(id);
    sb.deferred_rejected.push_back(0);
    install_active = 0;
    drain();
    set_enable(6, 1);
    for (int i = 0; i < 4; i++) send(6, random_range(22, 600), 0);
    check_counters();
    if (old_key == 0) fail("stream 6 had no key before the held frame");

    // R9 and R1: installs in each cycle around a switchover, with back-to-back frames across it
    old_key = new_key();
    for (int offset = -12; offset <= 24; offset++) install_race(12, offset, old_key);

    rekey_every_stream();
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] unused;
    bit error;
    bit cut;
    bit [63:0] pn;
    setup_stream(3, 14, 0, 64'h0000_0000_ffff_ffff, 0, 4'b0011, 64'h1000);
    set_enable(3, 1);
    setup_stream(13, 26, 1, '1, 0, 4'b0001, 1);
    set_enable(13, 1);
    set_rekey_enable(16'h0008);
    isolated_frames(3, 2, 14, 64);

    // S4: a threshold low word is held until the high word; frames in between see the old value
    reg_write(stream_address(3, STREAM_THRESHOLD_LO), 32'h0);
    reg_check("THRESHOLD_LO after a held write", stream_address(3, STREAM_THRESHOLD_LO), 32'hffff_ffff);
    for (int i = 0; i < 6; i++) send(3, 14, 0);
    check_counters();
    write_threshold(3, 64'h0000_0001_0000_0000);
    reg_check("THRESHOLD_LO", stream_address(3, STREAM_THRESHOLD_LO), 32'h0);
    reg_check("THRESHOLD_HI", stream_address(3, STREAM_THRESHOLD_HI), 32'h1);
    for (int i = 0; i < 4; i++) send(3, 14, 0);
    check_counters();
    check_stream(3, 4'b0011);

    // S4: a PN_LO read captures the high word that a later PN_HI read returns
    write_pn(3, 0, 64'h0000_0005_ffff_fffe);
    reg_read(pn_address(3, 0, 0), value);
    if (value != 32'hffff_fffe) fail($sformatf("PN_LO read 0x%08h, expected 0xfffffffe", value));
    for (int i = 0; i < 3; i++) send(3, 14, 0);
    drain();
    reg_read(pn_address(3, 0, 1), value);
    if (value != 32'h5) fail($sformatf("PN_HI read 0x%08h, expected the captured 0x00000005", value));
    check_stream(3, 4'b0001);

    // a PN low word is held until the high word
    reg_write(pn_address(3, 0, 0), 32'h0000_8000);
    for (int i = 0; i < 2; i++) send(3, 14, 0);
    check_stream(3, 4'b0001);
    reg_write(pn_address(3, 0, 1), 32'h0000_0007, sb.create_event(EVENT_PN_WRITE, 3, 0, 64'h0000_0007_0000_8000, 0));
    check_stream(3, 4'b0001);

    // S3: a PN write meets one descriptor of the same (stream, AN) in each cycle of its flight
    for (int offset = 0; offset < 24; offset++) begin
      pn = 64'h0000_0008_0000_0000 + 64'(offset) * 64'h100;
      fork
        begin
          core_wait(offset);
          send(3, 14, 0);
        end
        begin
          int id = sb.create_event(EVENT_PN_WRITE, 3, 0, pn, 0);
          reg_write(pn_address(3, 0, 0), pn[31:0]);
          reg_write(pn_address(3, 0, 1), pn[63:32], id);
        end
      join
      check_stream(3, 4'b0001);
    end

    // PN writes against back-to-back traffic of the same association
    for (int round = 0; round < 4; round++) begin
      pn = 64'h0000_0009_0000_0000 + 64'(round) * 64'h1000;
      for (int i = 0; i < 30; i++) send(3, 14, 0);
      core_wait(random_range(0, 40));
      write_pn(3, 0, pn);
      check_stream(3, 4'b0001);
    end

    // counters, W1C, irq
    check_counters();
    reg_write(ADDR_FRAMES_SENT, 32'd1000);
    sb.frames_seen_since_write = 1000;
    reg_write(ADDR_DROP_INVALID, 32'd77, sb.create_event(EVENT_SET_DROP_INVALID, 0, 0, 64'd77, 0));
    reg_write(ADDR_DROP_EXHAUSTED, 32'd5, sb.create_event(EVENT_SET_DROP_EXHAUSTED, 0, 0, 64'd5, 0));
    send(13, 26, 0);
    send(13, 20, 0);
    check_counters();
    write_threshold(3, 64'h0000_0009_0000_3002);
    for (int i = 0; i < 3; i++) send(3, 14, 0);
    check_counters();
    if (irq !== 1'b1) fail("irq low with REKEY_PENDING and REKEY_ENABLE set for stream 3");
    clear_pending(16'h0008, 16'h0000);
    drain();
    if (irq !== 1'b0) fail("irq still high after the pending bit was cleared");
    check_counters();

    // bus rules: sizes other than 32 bits end with ERROR; unmapped addresses read 0
    fabric_step();
    ahb_transfer_now(0, ADDR_REKEY_ENABLE, 0, 3'd1, -1, value, error, cut);
    if (!error) fail("a 16-bit read ended without ERROR");
    fabric_step();
    ahb_transfer_now(1, ADDR_REKEY_ENABLE, 32'hffff, 3'd0, -1, unused, error, cut);
    if (!error) fail("an 8-bit write ended without ERROR");
    reg_check("REKEY_ENABLE after an 8-bit write", ADDR_REKEY_ENABLE, 32'h0008);
    reg_write(16'h0200, 32'hdead_beef);
    reg_check("an unmapped address", 16'h0200, 32'h0);
    reg_read(16'h8000 + 16'h300 + 16'h4, value);
    if (value != {sb.templates[3][4], sb.templates[3][5], sb.templates[3][6], sb.templates[3][7]})
      fail($sformatf("template word 1 of stream 3 read 0x%08h", value));
    reg_check("SCI_HI of stream 13", stream_address(13, STREAM_SCI_HI), sb.scis[13][63:32]);
    reg_check("SCI_LO of stream 13", stream_address(13, STREAM_SCI_LO), sb.scis[13][31:0]);
    reg_check("CTRL of stream 13", stream_address(13, STREAM_CTRL), ctrl_shadow[13], 32'h0000_ff03);
  endtask

  // R11: isolated frames with 2 to 64 bytes of secure data
  task automatic run_short_frames();
    setup_stream(0, 14, 0, '1, 0, 4'b0001, 1);
    setup_stream(1, 14, 1, '1, 0, 4'b0001, 1);
    setup_stream(14, 40, 0, '1, 0, 4'b0001, 1);
    set_enable(0, 1);
    set_enable(1, 1);
    set_enable(14, 1);
    for (int secure = 2; secure <= 64; secure++) begin
      isolated_frames(0, 1, secure + 12, secure + 12);
      isolated_frames(1, 1, secure + 12, secure + 12);
    end
    isolated_frames(14, 4, 40, 80);
    check_counters();
  endtask

  // core reset alone

  // the pin has just risen; the access starts in the next fabric cycle, waits for the core and ends OKAY
  task automatic first_access_after_core_reset();
    bit [31:0] value;
    bit error;
    bit cut;
    fabric_step();
    ahb_transfer_now(0, ADDR_REKEY_ENABLE, 0, 3'd2, -1, value, error, cut);
    if (error) fail("the first access after the core reset ended with ERROR");
    else if (value != 0) fail($sformatf("REKEY_ENABLE read 0x%08h in the first access after the core reset", value));
  endtask

  // the first transfer whose address phase meets the fourth fabric edge after the pin rises
  task automatic first_fabric_access(input bit [15:0] address, output bit [31:0] value, output bit error);
    bit cut;
    while (fabric_edge_count < fabric_reset_rise + FABRIC_RESET_CYCLES - 1) fabric_step();
    if (sb.trace) $display("TRACE %0t first access after the fabric reset: %0d edges since the pin rose, hreadyout %b",
                           $realtime, fabric_edge_count - fabric_reset_rise, ahb_hreadyout);
    ahb_transfer_now(0, address, 0, 3'd2, -1, value, error, cut);
    if (sb.trace) $display("TRACE %0t read 0x%08h error %0d", $realtime, value, error);
  endtask

  task automatic core_reset_in_traffic(int streams[$], int sink);
    sink_mode = sink;
    sink_ready_percent = 70;
    random_traffic(streams, 400, 1, 3);
    core_wait(random_range(200, 3000));
    assert_core_reset();
    #(RESET_NS);
    release_core_reset();
    first_access_after_core_reset();
    wait_core_running();
  endtask

  task automatic restore_streams(int streams[$]);
    foreach (streams[k]) begin
      int stream = streams[k];
      write_ctrl(stream, 0, stream % 2, stream == 2 ? 14 : 22, 0);
      write_threshold(stream, '1);
      resync_pn(stream);
      set_enable(stream, 1);
    end
  endtask

  task automatic run_core_reset();
    int streams[$] = '{2, 7};
    bit [31:0] value;
    bit error;
    bit cut;
    bit [63:0] old_pn;
    bit [63:0] new_pn;
    bit [63:0] pn;
    setup_stream(2, 14, 0, '1, 0, 4'b0001, 1);
    setup_stream(7, 22, 1, '1, 0, 4'b0001, 1);
    setup_stream(13, 30, 0, '1, 0, 4'b0001, 64'h100);
    set_enable(2, 1);
    set_enable(7, 1);
    isolated_frames(2, 2, 14, 90);

    // in mid-traffic, then traffic again on the keys kept in memory
    for (int round = 0; round < 3; round++) begin
      core_reset_in_traffic(streams, round == 1 ? SINK_MAC : SINK_RANDOM);
      restore_streams(streams);
      sink_mode = SINK_READY;
      random_traffic(streams, 30, 0, 5);
      check_counters();
    end
    restore_streams('{13});
    resync_pn(13);
    set_enable(13, 0);

    // the reset pin falls in each core cycle of a PN write, a PN read and a REKEY_ENABLE read
    old_pn = sb.hypotheses[0].pn[{4'd13, 2'd0}];
    for (int offset = 0; offset < 40; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        new_pn = old_pn + 64'h1_0000_0000 + 64'(offset * 3 + kind);
        set_rekey_enable(16'h5a5a);
        if (kind == 0) reg_write(pn_address(13, 0, 0), new_pn[31:0]);
        fabric_step();
        fork
          begin
            if (kind == 0) ahb_transfer_now(1, pn_address(13, 0, 1), new_pn[63:32], 3'd2, -1, value, error, cut);
            else if (kind == 1) ahb_transfer_now(0, pn_address(13, 0, 0), 0, 3'd2, -1, value, error, cut);
            else ahb_transfer_now(0, ADDR_REKEY_ENABLE, 0, 3'd2, -1, value, error, cut);
          end
          begin
            core_wait(offset);
            assert_core_reset();
            #(RESET_NS);
            release_core_reset();
          end
        join
        if (kind == 1 && !error && value != old_pn[31:0])
          fail($sformatf("PN_LO read ended OKAY with 0x%08h across the core reset, expected 0x%08h (offset %0d)", value, old_pn[31:0], offset));
        if (kind == 2 && !error && value != 32'h5a5a)
          fail($sformatf("REKEY_ENABLE read ended OKAY with 0x%08h across the core reset (offset %0d)", value, offset));
        first_access_after_core_reset();
        read_pn(13, 0, pn);
        if (kind == 0 && !error && pn != new_pn)
          fail($sformatf("PN write ended OKAY across the core reset but PN reads 0x%016h (offset %0d)", pn, offset));
        if (kind == 0 && pn != new_pn && pn != old_pn)
          fail($sformatf("PN reads 0x%016h after a write cut by the core reset, neither old nor new (offset %0d)", pn, offset));
        if (irq !== 1'b0) fail("irq high after the core reset");
        old_pn = pn;
      end
    foreach (sb.hypotheses[k]) sb.hypotheses[k].pn[{4'd13, 2'd0}] = old_pn;

    // traffic after the sweep
    restore_streams(streams);
    isolated_frames(2, 2, 14, 90);
    random_traffic(streams, 40, 1, 5);
    check_counters();
  endtask

  // fabric reset alone

  task automatic fabric_reset_pulse();
    set_fabric_reset(1);
    #(RESET_NS);
    set_fabric_reset(0);
  endtask

  task automatic run_fabric_reset();
    int streams[$] = '{2, 7};
    bit [31:0] value;
    bit error;
    bit cut;
    bit [63:0] old_pn;
    bit [63:0] new_pn;
    bit [63:0] pn;
    setup_stream(2, 14, 0, 64'd300, 0, 4'b0011, 1);
    setup_stream(7, 22, 1, '1, 0, 4'b0001, 1);
    setup_stream(13, 30, 0, '1, 0, 4'b0001, 64'h100);
    set_enable(2, 1);
    set_enable(7, 1);
    set_rekey_enable(16'h0004);
    isolated_frames(7, 2, 22, 90);

    // in mid-traffic: frames go on, and the first access after the reset is served
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    for (int round = 0; round < 3; round++) begin
      random_traffic(streams, 120, 1, 1);
      core_wait(random_range(100, 2000));
      fabric_step();
      fabric_reset_pulse();
      first_fabric_access(ADDR_REKEY_ENABLE, value, error);
      if (error || value != 32'h0004)
        fail($sformatf("REKEY_ENABLE read 0x%08h (ERROR %0d) in the first access after the fabric reset", value, error));
      check_counters();
    end
    sink_mode = SINK_READY;

    // the reset pin falls in each fabric cycle of a PN write and of a read, with traffic running
    old_pn = sb.hypotheses[0].pn[{4'd13, 2'd0}];
    for (int offset = 0; offset < 20; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        new_pn = old_pn + 64'h1_0000_0000 + 64'(offset * 2 + kind);
        for (int i = 0; i < 12; i++) send(7, 22, 0);
        if (kind == 0) reg_write(pn_address(13, 0, 0), new_pn[31:0]);
        fabric_step();
        fork
          begin
            if (kind == 0) ahb_transfer_now(1, pn_address(13, 0, 1), new_pn[63:32], 3'd2, -1, value, error, cut);
            else ahb_transfer_now(0, pn_address(13, 0, 0), 0, 3'd2, -1, value, error, cut);
          end
          begin
            fabric_wait(offset);
            set_fabric_reset(1);
            #(RESET_NS);
            set_fabric_reset(0);
          end
        join
        if (!cut && error) fail($sformatf("ERROR response with no core reset (offset %0d)", offset));
        if (kind == 1 && !cut && value != old_pn[31:0])
          fail($sformatf("PN_LO read 0x%08h before the fabric reset, expected 0x%08h (offset %0d)", value, old_pn[31:0], offset));
        // R6(c): the first access after the reset must not take the old acknowledge
        first_fabric_access(pn_address(13, 0, 0), value, error);
        if (error) fail($sformatf("first access after the fabric reset ended with ERROR (offset %0d)", offset));
        read_pn(13, 0, pn);
        if (value != pn[31:0])
          fail($sformatf("first access after the fabric reset read PN_LO 0x%08h, a second read 0x%08h (offset %0d)",
                         value, pn[31:0], offset));
        if (pn != old_pn && pn != new_pn)
          fail($sformatf("PN reads 0x%016h after a write cut by the fabric reset, neither old 0x%016h nor new 0x%016h (offset %0d)",
                         pn, old_pn, new_pn, offset));
        old_pn = pn;
      end
    foreach (sb.hypotheses[k]) sb.hypotheses[k].pn[{4'd13, 2'd0}] = old_pn;
    check_counters();
    check_stream(2, 4'b0011);
  endtask

  // both resets, from a random start and together

  task automatic run_both_resets();
    real core_start;
    real fabric_start;
    int streams[$] = '{2, 7};
    bit [31:0] value;
    bit error;
    bit cut;

    // random inputs and reset levels from time 0, then each reset at its minimum length
    randomize_inputs = 1;
    monitor_enabled = 0;
    core_rst_n = 1'($urandom);
    fabric_rst_n = 1'($urandom);
    core_reset_low = 0;
    core_start = 5.0 + real'($urandom % 4000) / 100.0;
    fabric_start = 5.0 + real'($urandom % 4000) / 100.0;
    fork
      begin
        #(core_start);
        core_rst_n = 1;
        #(0.3);
        assert_core_reset();
        #(RESET_NS);
        release_core_reset();
      end
      begin
        #(fabric_start);
        set_fabric_reset(0);
        #(0.3);
        set_fabric_reset(1);
        #(RESET_NS);
        set_fabric_reset(0);
      end
    join
    randomize_inputs = 0;
    ahb_idle();
    desc_valid = 0;
    driven_desc_valid = 0;
    fabric_step();
    if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout not high after both resets");
    if (irq !== 1'b0) fail("irq not low after both resets");
    monitor_enabled = 1;
    wait_core_running();
    reg_check("ID", ADDR_ID, 32'h4b4d5347);
    setup_stream(2, 14, 0, '1, 0, 4'b0001, 1);
    setup_stream(7, 22, 1, '1, 0, 4'b0001, 1);
    set_enable(2, 1);
    set_enable(7, 1);
    isolated_frames(2, 2, 14, 60);

    // the core reset alone from random descriptor and sink inputs
    random_traffic(streams, 200, 0, 3);
    core_wait(random_range(100, 800));
    randomize_inputs = 1;
    core_wait(random_range(1, 20));
    assert_core_reset();
    #(RESET_NS);
    randomize_inputs = 0;
    desc_valid = 0;
    driven_desc_valid = 0;
    ahb_idle();
    release_core_reset();
    first_access_after_core_reset();
    restore_streams(streams);
    random_traffic(streams, 30, 1, 3);
    check_counters();

    // both resets together in each fabric cycle of a register read
    set_rekey_enable(16'h00a5);
    for (int offset = 0; offset < 16; offset++) begin
      fabric_step();
      fork
        ahb_transfer_now(0, ADDR_REKEY_ENABLE, 0, 3'd2, -1, value, error, cut);
        begin
          fabric_wait(offset);
          #(real'($urandom % 1000) / 1000.0);
          assert_core_reset();
          set_fabric_reset(1);
          #(RESET_NS);
          set_fabric_reset(0);
          release_core_reset();
        end
      join
      if (!cut && !error && value != 32'h00a5)
        fail($sformatf("REKEY_ENABLE read 0x%08h across both resets (offset %0d)", value, offset));
      first_fabric_access(ADDR_REKEY_ENABLE, value, error);
      if (error || value != 32'h0)
        fail($sformatf("first access after both resets: REKEY_ENABLE 0x%08h, ERROR %0d (offset %0d)", value, error, offset));
      set_rekey_enable(16'h00a5);
    end
    wait_core_running();
    restore_streams(streams);
    isolated_frames(7, 2, 22, 90);
    random_traffic(streams, 40, 1, 3);
    check_counters();
  endtask

  // sustained mix on eight streams, sink always ready
  task automatic run_workload();
    int streams[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int header_lengths[8] = '{14, 14, 18, 22, 26, 30, 40, 60};
    real gbps;
    for (int k = 0; k < 8; k++) begin
      setup_stream(k, header_lengths[k], k % 2, '1, 0, 4'b0001, 64'(k + 1) << 20);
      set_enable(k, 1);
    end
    isolated_frames(0, 2, 14, 14);
    isolated_frames(5, 2, 100, 1518);
    sink_mode = SINK_READY;
    measuring = 1;
    for (int i = 0; i < workload_frames; i++) begin
      int stream = streams[$urandom % 8];
      int roll = $urandom % 100;
      int header_length = header_lengths[stream];
      int length;
      if (roll < 40) length = random_range(header_length, header_length + 50);
      else if (roll < 75) length = random_range(64, 1518);
      else if (roll < 90) length = random_range(1518, 4000);
      else length = random_range(4000, 9600);
      if (length < header_length) length = header_length;
      send(stream, length, 0);
    end
    wait_feed_empty();
    drain();
    measuring = 0;
    gbps = real'(measure_bits) / (real'(measure_last - measure_first + 1) * NOMINAL_CORE_NS);
    $display("FIGURE throughput_gbps %.2f", gbps);
    $display("BENCH workload: %0d bits in %0d cycles", measure_bits, measure_last - measure_first + 1);
    check_counters();
  endtask

  // scenarios written by the reference model, run through the bench's own model as well

  bit [87:0]  case_program[0:1023];
  bit [63:0]  case_descriptors[0:1023];
  bit [147:0] case_frames[0:16383];
  bit         case_compare = 0;
  int         case_beat = 0;
  int         case_beats = 0;

  function automatic void compare_case_beat();
    bit [147:0] expected;
    if (!case_compare) return;
    case_beat++;
    if (case_beat > case_beats) begin
      fail($sformatf("beat %0d of the scenario is beyond the %0d beats of frames.hex", case_beat, case_beats));
      return;
    end
    expected = case_frames[case_beat];
    if (seen_tlast != expected[144] || seen_tkeep != expected[143:128])
      fail($sformatf("beat %0d of the scenario: tlast %b tkeep 0x%04h, frames.hex has %b 0x%04h",
                     case_beat, seen_tlast, seen_tkeep, expected[144], expected[143:128]));
    for (int i = 0; i < 16; i++)
      if (seen_tkeep[i] && seen_tdata[8 * i +: 8] != expected[8 * i +: 8]) begin
        fail($sformatf("beat %0d of the scenario: byte %0d is 0x%02h, frames.hex has 0x%02h",
                       case_beat, i, seen_tdata[8 * i +: 8], expected[8 * i +: 8]));
        break;
      end
  endfunction

  // each register write of the scenario, through the same paths as the bench's own set-up
  bit [31:0] held_low;
  bit [31:0] staged[8];
  int        case_install = -1;

  task automatic case_write(bit [15:0] address, bit [31:0] data);
    if (address >= 16'h1000 && address < 16'h1400) begin
      int stream = (address - 16'h1000) >> 6;
      bit [5:0] offset = address[5:0];
      if (offset == 6'h00) write_ctrl(stream, data[0], data[1], data[15:8], data[17:16]);
      else if (offset == 6'h08 || offset == 6'h10 || (offset >= 6'h20 && offset[2] == 0)) held_low = data;
      else if (offset == 6'h0c) write_threshold(stream, {data, held_low});
      else if (offset == 6'h14) write_sci(stream, {data, held_low});
      else if (offset >= 6'h24 && offset[2] == 1) write_pn(stream, (offset - 6'h24) >> 3, {data, held_low});
      else reg_write(address, data);
    end else if (address >= 16'h8000 && address < 16'h9000) begin
      int stream = (address - 16'h8000) >> 8;
      for (int b = 0; b < 4; b++) sb.templates[stream][address[7:0] + 8'(b)] = data[31 - 8 * b -: 8];
      reg_write(address, data);
    end else if (address >= ADDR_KEY && address <= ADDR_SSCI) begin
      staged[(address - ADDR_KEY) >> 2] = data;
      reg_write(address, data);
    end else if (address == ADDR_INSTALL) begin
      sb.keys.push_back(make_key_record({staged[0], staged[1], staged[2], staged[3]}, {staged[4], staged[5], staged[6]}, staged[7]));
      case_install = sb.create_event(EVENT_INSTALL, data[3:0], data[5:4], 0, sb.keys.size() - 1);
      install_active = 1;
      reg_write(ADDR_INSTALL, data, case_install);
    end else if (address == ADDR_REKEY_ENABLE) set_rekey_enable(data[15:0]);
    else if (address == ADDR_REKEY_PENDING) reg_write(address, data, sb.create_event(EVENT_CLEAR_REKEY, 0, 0, 64'(data), 0));
    else if (address == ADDR_NEXT_MISSING) reg_write(address, data, sb.create_event(EVENT_CLEAR_MISSING, 0, 0, 64'(data), 0));
    else if (address == ADDR_FRAMES_SENT) begin
      reg_write(address, data);
      sb.frames_seen_since_write = data;
    end else reg_write(address, data);
  endtask

  task automatic case_program_run(string name, string file);
    int count;
    for (int i = 0; i < 1024; i++) case_program[i] = '1;
    $readmemh({"tests/cases/", name, "/", file}, case_program);
    count = int'(case_program[0]);
    if (count <= 0 || count > 1023 || case_program[count] === '1) begin
      fail($sformatf("tests/cases/%s/%s did not load", name, file));
      return;
    end
    for (int i = 1; i <= count; i++) begin
      bit [7:0] operation = case_program[i][87:80];
      bit [15:0] address = case_program[i][79:64];
      bit [31:0] value = case_program[i][63:32];
      bit [31:0] mask = case_program[i][31:0];
      bit [31:0] data;
      int polls = 0;
      case (operation)
        8'd1: case_write(address, value);
        8'd2: begin
          do begin
            reg_read(address, data);
            if (++polls > 40000) begin
              fail($sformatf("%s/%s line %0d: poll of 0x%04h never matched", name, file, i, address));
              break;
            end
          end while ((data & mask) != value);
          if (address == ADDR_INSTALL_STATUS && case_install >= 0) begin
            sb.close_done(case_install);
            sb.deferred_install.push_back(case_install);
            sb.deferred_rejected.push_back(data[1]);
            install_active = 0;
            case_install = -1;
          end
        end
        8'd3: reg_check($sformatf("%s/%s line %0d", name, file, i), address, value, mask);
        default: fail($sformatf("%s/%s line %0d: unknown operation %0d", name, file, i, operation));
      endcase
    end
  endtask

  task automatic run_case(string name);
    int count;
    for (int i = 0; i < 1024; i++) case_descriptors[i] = '1;
    for (int i = 0; i < 16384; i++) case_frames[i] = '1;
    $readmemh({"tests/cases/", name, "/descriptors.hex"}, case_descriptors);
    $readmemh({"tests/cases/", name, "/frames.hex"}, case_frames);
    count = int'(case_descriptors[0]);
    case_beats = int'(case_frames[0]);
    if (count <= 0 || count > 1023 || case_descriptors[count] === '1 || case_beats <= 0 || case_beats > 16383
        || case_frames[case_beats] === '1) begin
      fail($sformatf("tests/cases/%s did not load", name));
      return;
    end
    case_program_run(name, "setup.hex");
    case_beat = 0;
    case_compare = 1;
    for (int i = 1; i <= count; i++) begin
      feed_data.push_back(case_descriptors[i]);
      feed_gap.push_back(0);
    end
    drain();
    case_compare = 0;
    if (case_beat != case_beats) fail($sformatf("scenario %s: %0d beats out, frames.hex has %0d", name, case_beat, case_beats));
    if (irq !== (name == "threshold_switch")) fail($sformatf("scenario %s: irq is %b before final.hex", name, irq));
    case_program_run(name, "final.hex");
    drain();
    if (irq !== 1'b0) fail($sformatf("scenario %s: irq still high after final.hex", name));
  endtask

  task automatic run_cases();
    string names[3] = '{"short_frames", "threshold_switch", "mixed_lengths"};
    foreach (names[n]) begin
      if (n > 0) begin
        assert_core_reset();
        #(RESET_NS);
        note_discarded();
        release_core_reset();
        wait_core_running();
      end
      run_case(names[n]);
    end
  endtask

  // start, run and verdict

  task automatic start_block();
    bit [31:0] value;
    core_rst_n = 0;
    set_fabric_reset(1);
    core_reset_low = 1;
    core_reset_fall = 0;
    ahb_idle();
    #(RESET_NS + 20.0 + 5.0 * $urandom_range(0, 4));
    set_fabric_reset(0);
    #(1.3);
    release_core_reset();
    fabric_wait(8);
    wait_core_running();
    reg_check("ID", ADDR_ID, 32'h4b4d5347);
    reg_read(ADDR_CONFIG, value);
    if (value[12:8] != 5'd16) fail($sformatf("CONFIG 0x%08h does not give 16 streams", value));
    if (value[3:0] != 4'd2 && value[3:0] != 4'd5) fail($sformatf("CONFIG 0x%08h gives %0d round units", value, value[3:0]));
    if (expected_round_units != 0 && value[3:0] != 4'(expected_round_units))
      fail($sformatf("CONFIG 0x%08h, expected %0d round units", value, expected_round_units));
  endtask

  initial begin
    real period_arg;
    int units_arg;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_arg)) core_period_ns = period_arg;
    if ($value$plusargs("round_units=%d", units_arg)) expected_round_units = units_arg;
    void'($value$plusargs("frames=%d", workload_frames));
    void'($urandom(seed));
    fabric_phase_ns = 0.1 + 2.3 * real'($urandom % 1000) / 1000.0;
    sb = new(test_name);
    sb.trace = $test$plusargs("trace");
    check_cipher();
    $display("BENCH %s seed %0d: core period %.6f ns, fabric phase %.3f ns", test_name, seed, core_period_ns, fabric_phase_ns);

    if (test_name != "both_resets") start_block();
    case (test_name)
      "traffic":      run_traffic();
      "threshold":    run_threshold();
      "install":      run_install();
      "registers":    run_registers();
      "short_frames": run_short_frames();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "workload":     run_workload();
      "cases":        run_cases();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    drain();
    if (worst_desc_ready_fall > CORE_RESET_CYCLES || worst_tvalid_fall > CORE_RESET_CYCLES)
      fail($sformatf("outputs fell late in the core reset: desc_ready after %0d cycles, tx_tvalid after %0d, bound %0d",
                     worst_desc_ready_fall, worst_tvalid_fall, CORE_RESET_CYCLES));
    if (sb.worst_first_beat >= 0) $display("FIGURE first_beat_cycles %0d", sb.worst_first_beat);
    else fail("no frame was sent into an idle block, so first_beat_cycles has no value");
    $display("BENCH %s: %0d frames checked, %0d descriptors, %0d latency samples, %0d core cycles",
             test_name, sb.frames_checked, sb.accepted_count, sb.latency_samples, cycle);
    if (sb.frames_checked == 0) fail("no frame checked");
    finished = 1;
    if (sb.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, sb.failures);
    $finish;
  endtask

  // watchdog on simulated time
  initial begin
    real limit_ns;
    real limit_arg;
    limit_ns = 2.0e6;
    if ($value$plusargs("limit_ns=%f", limit_arg)) limit_ns = limit_arg;
    #(limit_ns);
    if (!finished) begin
      $display("BENCH FAIL %s: watchdog at %0t, run not finished", test_name, $realtime);
      $finish;
    end
  end

endmodule
