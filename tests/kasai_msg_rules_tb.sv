`timescale 1ns / 1ps

module kasai_msg_rules_tb;

  localparam real NOMINAL_CORE_NS = 0.853333;
  localparam real FABRIC_NS = 2.5;
  localparam real DRIVE_NS = 0.02;
  localparam real RESET_NS = 100.0;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_REKEY_ENABLE = 16'h0014;
  localparam bit [15:0] ADDR_KEY = 16'h0040;
  localparam bit [15:0] ADDR_SALT = 16'h0050;
  localparam bit [15:0] ADDR_SSCI = 16'h005c;
  localparam bit [15:0] ADDR_INSTALL = 16'h0060;
  localparam bit [15:0] ADDR_INSTALL_STATUS = 16'h0064;

  localparam bit [15:0] STREAM_CTRL = 16'h00;
  localparam bit [15:0] STREAM_THRESHOLD_LO = 16'h08;
  localparam bit [15:0] STREAM_THRESHOLD_HI = 16'h0c;

  localparam bit [31:0] ID_VALUE = 32'h4B4D5347;

  // an access that finds the core in reset waits this many fabric cycles before its ERROR
  localparam int REFUSE_WAIT_CYCLES = 8;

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
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // HREADY comes from the block, or from another slave while that slave owns the data phase
  logic other_slave = 0;
  logic other_ready = 1;
  assign ahb_hready = other_slave ? other_ready : ahb_hreadyout;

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

  string test_name = "bus";
  int    seed = 1;
  real   core_period_ns = NOMINAL_CORE_NS;
  real   fabric_phase_ns;
  real   limit_ns = 40000.0;
  bit    trace = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $finish;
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

  initial begin
    #(limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
  end

  // descriptor source and sink, once a cycle just after the core edge

  typedef struct packed {
    bit [3:0]  stream;
    bit [13:0] length;
    bit [1:0]  an;
    bit [63:0] pn;
  } frame_t;

  bit [63:0] feed[$];
  frame_t    expected[$];
  byte       received[$];
  bit        core_running = 0;
  bit        sink_ready = 1;

  // traffic that keeps itself topped up while enabled
  bit        refill = 0;
  int        refill_stream = 0;
  int        refill_shortest = 14;
  int        refill_longest = 14;

  bit [1:0]  stream_an[16];
  bit [63:0] next_pn[16][4];
  bit [7:0]  template_bytes[16][256];
  bit        template_known[16];

  longint unsigned cycle = 0;
  longint unsigned frames_done = 0;
  longint unsigned frames_of_stream[16];
  longint unsigned accept_cycle[16][$];
  longint unsigned first_end_cycle[16];

  bit         seen_ready = 0;
  bit         seen_tvalid = 0;
  bit [127:0] seen_tdata = 0;
  bit [15:0]  seen_tkeep = 0;
  bit         seen_tlast = 0;
  bit         driven_valid = 0;
  bit         driven_tready = 0;

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    core_tick();
  end

  function automatic void core_tick();
    bit taken;
    cycle++;
    if (!core_running) begin
      seen_ready = 0;
      seen_tvalid = 0;
      driven_valid = 0;
      desc_valid = 0;
      return;
    end

    taken = driven_valid && seen_ready;
    if (taken) accept(desc_data);
    if (seen_tvalid && driven_tready) take_beat();
    if (seen_tvalid && !driven_tready) begin
      if (!tx_tvalid) fail("tx_tvalid fell before its beat was taken");
      else if (tx_tdata != seen_tdata || tx_tkeep != seen_tkeep || tx_tlast != seen_tlast)
        fail("tx_tdata, tx_tkeep or tx_tlast changed while the beat waited for tx_tready");
    end

    seen_ready = desc_ready;
    seen_tvalid = tx_tvalid;
    seen_tdata = tx_tdata;
    seen_tkeep = tx_tkeep;
    seen_tlast = tx_tlast;

    if (refill && feed.size() < 4)
      feed.push_back(descriptor(refill_stream, refill_shortest + int'($urandom % 32'(refill_longest - refill_shortest + 1))));
    if (!driven_valid || taken) begin
      driven_valid = feed.size() > 0;
      if (driven_valid) desc_data = feed.pop_front();
      else desc_data = {$urandom, $urandom};
    end
    desc_valid = driven_valid;
    driven_tready = sink_ready;
    tx_tready = sink_ready;
  endfunction

  function automatic bit [63:0] descriptor(int stream, int length);
    return {$urandom, 14'd0, 14'(length), 4'(stream)};
  endfunction

  function automatic void accept(bit [63:0] data);
    frame_t frame;
    frame.stream = data[3:0];
    frame.length = data[17:4];
    frame.an = stream_an[frame.stream];
    frame.pn = next_pn[frame.stream][frame.an];
    next_pn[frame.stream][frame.an]++;
    expected.push_back(frame);
    accept_cycle[frame.stream].push_back(cycle);
  endfunction

  function automatic void take_beat();
    bit gap = 0;
    int count = 0;
    for (int i = 0; i < 16; i++) begin
      if (seen_tkeep[i]) begin
        if (gap) fail($sformatf("tx_tkeep 0x%04h is not contiguous from bit 0", seen_tkeep));
        received.push_back(seen_tdata[8 * i +: 8]);
        count++;
      end else gap = 1;
    end
    if (count == 0) fail("a beat with tx_tkeep 0");
    if (!seen_tlast && count != 16) fail($sformatf("tx_tkeep 0x%04h on a beat before tx_tlast", seen_tkeep));
    if (seen_tlast) begin
      check_frame();
      received = {};
    end
  endfunction

  // the clear part of the frame: template bytes 0 to 11, EtherType, TCI and AN, SL and PN
  function automatic void check_frame();
    frame_t frame;
    int secure;
    bit [31:0] pn;
    if (expected.size() == 0) begin
      fail("a frame left with no descriptor taken for it");
      return;
    end
    frame = expected.pop_front();
    secure = int'(frame.length) - 12;
    if (received.size() != int'(frame.length) + 32)
      fail($sformatf("frame of stream %0d has %0d bytes, expected %0d for length %0d",
                     frame.stream, received.size(), frame.length + 32, frame.length));
    if (received[12] != 8'h88 || received[13] != 8'he5)
      fail($sformatf("frame of stream %0d has EtherType 0x%02h%02h", frame.stream, received[12], received[13]));
    if (received[14] != (8'h2c | 8'(frame.an)))
      fail($sformatf("frame of stream %0d has TCI and AN 0x%02h, expected AN %0d", frame.stream, received[14], frame.an));
    if (received[15] != 8'(secure < 48 ? secure : 0))
      fail($sformatf("frame of stream %0d has SL %0d for %0d bytes of secure data", frame.stream, received[15], secure));
    pn = {received[16], received[17], received[18], received[19]};
    if (pn != frame.pn[31:0])
      fail($sformatf("frame of stream %0d AN %0d has PN 0x%08h, expected 0x%08h", frame.stream, frame.an, pn, frame.pn[31:0]));
    if (template_known[frame.stream])
      for (int i = 0; i < 12; i++)
        if (received[i] != template_bytes[frame.stream][i])
          fail($sformatf("frame of stream %0d has byte %0d 0x%02h, its template holds 0x%02h",
                         frame.stream, i, received[i], template_bytes[frame.stream][i]));
    if (trace) $display("TRACE cycle %0d frame of stream %0d AN %0d PN %0d length %0d", cycle, frame.stream, frame.an,
                        pn, frame.length);
    if (frames_of_stream[frame.stream] == 0) first_end_cycle[frame.stream] = cycle;
    frames_of_stream[frame.stream]++;
    frames_done++;
  endfunction

  task automatic core_wait(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic drain();
    longint unsigned waited = 0;
    while (feed.size() > 0 || driven_valid || expected.size() > 0) begin
      core_wait(1);
      if (++waited > 200000) begin
        fail($sformatf("%0d frames still due after 200000 cycles", expected.size()));
        return;
      end
    end
  endtask

  // AHB-Lite master on the fabric clock

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(DRIVE_NS);
  endtask

  function automatic void bus_idle();
    ahb_hsel = 0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'($urandom);
    ahb_haddr = 16'($urandom);
    ahb_hsize = 3'd2;
  endfunction

  // one transfer; waits counts the wait states with an OKAY response ahead of the response
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [2:0] size,
                          output bit [31:0] rdata, output bit error, output int waits);
    int guard = 0;
    bit error_first = 0;
    ahb_hsel = 1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    forever begin
      bit ready = ahb_hready;
      fabric_step();
      if (ready) break;
      if (++guard > 1000) begin
        fail($sformatf("address phase to 0x%04h not taken in 1000 fabric cycles", address));
        return;
      end
    end
    bus_idle();
    // a read's data phase carries junk on HWDATA, which the block must ignore
    ahb_hwdata = write ? wdata : $urandom;
    waits = 0;
    error = 0;
    rdata = 0;
    forever begin
      bit ready = ahb_hreadyout;
      bit response = ahb_hresp;
      bit [31:0] data = ahb_hrdata;
      fabric_step();
      if (ready) begin
        rdata = data;
        error = response;
        if (error && !error_first) fail($sformatf("ERROR response to 0x%04h without its first cycle", address));
        break;
      end
      if (response) error_first = 1;
      else if (error_first) fail($sformatf("ERROR response to 0x%04h withdrawn after its first cycle", address));
      else waits++;
      if (waits > 1000) begin
        fail($sformatf("access to 0x%04h not ended in 1000 fabric cycles", address));
        return;
      end
    end
    ahb_hwdata = $urandom;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    int waits;
    transfer(1, address, data, 3'd2, unused, error, waits);
    if (error) fail($sformatf("ERROR response to a write of 0x%08h to 0x%04h", data, address));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    int waits;
    transfer(0, address, 0, 3'd2, data, error, waits);
    if (error) fail($sformatf("ERROR response to a read of 0x%04h", address));
  endtask

  task automatic reg_check(string what, bit [15:0] address, bit [31:0] expected_value, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected_value & mask))
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected_value, mask));
  endtask

  function automatic bit [15:0] stream_address(int stream, bit [15:0] offset);
    return 16'h1000 + 16'(stream) * 16'h40 + offset;
  endfunction

  function automatic bit [15:0] pn_address(int stream, int an, bit high);
    return stream_address(stream, 16'h20 + 16'(an) * 16'h8 + (high ? 16'h4 : 16'h0));
  endfunction

  function automatic bit [15:0] template_address(int stream, int line, int word);
    return 16'h8000 + 16'(stream) * 16'h100 + 16'(16 * line + 4 * word);
  endfunction

  function automatic bit [31:0] ctrl_value(bit enable, int header_length, int an);
    return {14'd0, 2'(an), 8'(header_length), 7'd0, enable};
  endfunction

  // stream set-up

  task automatic write_ctrl(int stream, bit enable, int header_length, int an);
    reg_write(stream_address(stream, STREAM_CTRL), ctrl_value(enable, header_length, an));
    if (!enable) stream_an[stream] = 2'(an);
  endtask

  task automatic write_pn(int stream, int an, bit [63:0] value);
    reg_write(pn_address(stream, an, 0), value[31:0]);
    reg_write(pn_address(stream, an, 1), value[63:32]);
    next_pn[stream][an] = value;
  endtask

  task automatic write_template_line(int stream, int line, bit [31:0] words[4]);
    for (int word = 0; word < 4; word++) begin
      for (int b = 0; b < 4; b++) template_bytes[stream][16 * line + 4 * word + b] = words[word][31 - 8 * b -: 8];
      reg_write(template_address(stream, line, word), words[word]);
    end
  endtask

  task automatic stage_key(int key_id);
    for (int i = 0; i < 4; i++) reg_write(ADDR_KEY + 16'(4 * i), {8'(key_id), 24'($urandom)});
    for (int i = 0; i < 3; i++) reg_write(ADDR_SALT + 16'(4 * i), $urandom);
    reg_write(ADDR_SSCI, $urandom);
  endtask

  task automatic start_install(int stream, int an);
    reg_write(ADDR_INSTALL, {26'd0, 2'(an), 4'(stream)});
  endtask

  // polls INSTALL_STATUS until busy falls; done is false when the limit passed first
  task automatic wait_install(input int stream, input int an, input real limit, output bit done, output real took);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    done = 0;
    do begin
      reg_read(ADDR_INSTALL_STATUS, status);
      took = $realtime - start;
      if (status[0] && took > limit) return;
    end while (status[0]);
    done = 1;
    if (status[7:4] != 4'(stream) || status[9:8] != 2'(an))
      fail($sformatf("INSTALL_STATUS 0x%08h names another command than stream %0d AN %0d", status, stream, an));
    if (status[1] || !status[2])
      fail($sformatf("install of stream %0d AN %0d ended with INSTALL_STATUS 0x%08h, not done", stream, an, status));
  endtask

  real longest_install = 0.0;

  task automatic install(int stream, int an, real limit = 2000.0);
    bit done;
    real took;
    start_install(stream, an);
    wait_install(stream, an, limit, done, took);
    if (took > longest_install) longest_install = took;
    if (!done)
      fail($sformatf("install of stream %0d AN %0d still busy %0.0f ns after its INSTALL write, with no frame of its round-key storage in flight",
                     stream, an, took));
  endtask

  // resets

  task automatic reset_both();
    core_running = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    fabric_rst_n = 1;
    repeat (8) fabric_step();
    wait_core_running(1);
    core_running = 1;
  endtask

  // STATUS is answered without the core
  task automatic wait_core_running(bit running);
    bit [31:0] status;
    int polls = 0;
    do begin
      bit error;
      int waits;
      transfer(0, ADDR_STATUS, 0, 3'd2, status, error, waits);
      if (error || waits != 0) fail($sformatf("STATUS read with %0d wait states and response %b", waits, error));
      if (++polls > 100) fail($sformatf("STATUS never showed the core %s", running ? "running" : "in reset"));
    end while (status[0] != running);
  endtask

  // bus rules

  // a transfer on the bus addressed to another slave, whose data phase takes the given wait states
  task automatic other_transfer(bit write, bit [15:0] address, bit [31:0] wdata, bit [2:0] size, int other_waits);
    ahb_hsel = 0;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    while (!ahb_hready) fabric_step();
    fabric_step();
    bus_idle();
    other_slave = 1;
    other_ready = 0;
    ahb_hwdata = wdata;
    repeat (other_waits) fabric_step();
    other_ready = 1;
    fabric_step();
    other_slave = 0;
    ahb_hwdata = $urandom;
  endtask

  // IDLE or BUSY with HSEL high must get a zero wait state OKAY response and do nothing
  task automatic idle_transfer(bit [1:0] trans, bit [15:0] address, bit [31:0] wdata);
    ahb_hsel = 1;
    ahb_htrans = trans;
    ahb_hwrite = 1;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    while (!ahb_hready) fabric_step();
    fabric_step();
    bus_idle();
    ahb_hwdata = wdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s transfer to 0x%04h answered with HREADYOUT %b and HRESP %b", trans == TRANS_IDLE ? "IDLE" : "BUSY",
                     address, ahb_hreadyout, ahb_hresp));
    fabric_step();
    ahb_hwdata = $urandom;
  endtask

  // a write whose address phase waits while another slave holds HREADY low in its data phase
  task automatic held_write(bit [15:0] address, bit [31:0] wdata, int other_waits);
    bit [31:0] other_data;
    other_data = ~wdata;
    ahb_hsel = 0;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1;
    ahb_haddr = 16'h0;
    while (!ahb_hready) fabric_step();
    fabric_step();
    other_slave = 1;
    other_ready = 0;
    ahb_hwdata = other_data;
    ahb_hsel = 1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    repeat (other_waits) fabric_step();
    other_ready = 1;
    fabric_step();
    other_slave = 0;
    bus_idle();
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) fabric_step();
    fabric_step();
    ahb_hwdata = $urandom;
  endtask

  task automatic run_bus();
    bit [31:0] ctrl;
    bit [31:0] threshold;
    bit [31:0] line[4];
    ctrl = ctrl_value(0, 40, 2);
    threshold = 32'h0bad_cafe;
    reset_both();
    reg_check("ID", ADDR_ID, ID_VALUE);

    // selected transfers as reference
    reg_write(ADDR_REKEY_ENABLE, 32'h0000_5a3c);
    write_ctrl(3, 0, 40, 2);
    reg_write(stream_address(5, STREAM_THRESHOLD_LO), threshold);
    reg_write(stream_address(5, STREAM_THRESHOLD_HI), 32'h0000_0001);
    for (int word = 0; word < 4; word++) line[word] = $urandom;
    write_template_line(2, 1, line);
    reg_check("REKEY_ENABLE", ADDR_REKEY_ENABLE, 32'h0000_5a3c, 32'h0000_ffff);
    reg_check("CTRL of stream 3", stream_address(3, STREAM_CTRL), ctrl, 32'h0003_ff03);
    reg_check("THRESHOLD_LO of stream 5", stream_address(5, STREAM_THRESHOLD_LO), threshold);

    // transfers to another slave, with and without its wait states, each followed by a read of what it addressed
    for (int round = 0; round < 3; round++) begin
      other_transfer(1, ADDR_REKEY_ENABLE, 32'h0000_a5c3, 3'd2, round);
      reg_check("REKEY_ENABLE after a write to another slave", ADDR_REKEY_ENABLE, 32'h0000_5a3c, 32'h0000_ffff);
      other_transfer(1, stream_address(3, STREAM_CTRL), ctrl_value(0, 90, 1), 3'd2, round);
      reg_check("CTRL of stream 3 after a write to another slave", stream_address(3, STREAM_CTRL), ctrl, 32'h0003_ff03);
      other_transfer(1, stream_address(5, STREAM_THRESHOLD_LO), ~threshold, 3'd2, round);
      other_transfer(1, stream_address(5, STREAM_THRESHOLD_HI), 32'h0000_0002, 3'd2, round);
      reg_check("THRESHOLD_LO of stream 5 after writes to another slave", stream_address(5, STREAM_THRESHOLD_LO),
                threshold);
      reg_check("THRESHOLD_HI of stream 5 after writes to another slave", stream_address(5, STREAM_THRESHOLD_HI), 32'h1);
      for (int word = 0; word < 4; word++)
        other_transfer(1, template_address(2, 1, word), ~line[word], 3'd2, round);
      for (int word = 0; word < 4; word++)
        reg_check($sformatf("template word %0d of stream 2 line 1 after writes to another slave", word),
                  template_address(2, 1, word), line[word]);
      other_transfer(0, ADDR_REKEY_ENABLE, 32'h0, 3'd0, round);
      other_transfer(1, ADDR_INSTALL, 32'h0000_0017, 3'd2, round);
      reg_check("INSTALL_STATUS after a write to another slave", ADDR_INSTALL_STATUS, 32'h0, 32'h0000_0007);
    end

    // IDLE and BUSY to the block
    idle_transfer(TRANS_IDLE, ADDR_REKEY_ENABLE, 32'h0000_0f0f);
    idle_transfer(TRANS_BUSY, ADDR_REKEY_ENABLE, 32'h0000_f0f0);
    idle_transfer(TRANS_IDLE, stream_address(3, STREAM_CTRL), ctrl_value(0, 90, 1));
    idle_transfer(TRANS_BUSY, template_address(2, 1, 3), ~line[3]);
    reg_check("REKEY_ENABLE after IDLE and BUSY", ADDR_REKEY_ENABLE, 32'h0000_5a3c, 32'h0000_ffff);
    reg_check("CTRL of stream 3 after IDLE", stream_address(3, STREAM_CTRL), ctrl, 32'h0003_ff03);
    reg_check("template word 3 of stream 2 line 1 after BUSY", template_address(2, 1, 3), line[3]);

    // an address phase held by another slave's wait states is taken once, with its own data
    for (int waits = 1; waits <= 4; waits++) begin
      bit [31:0] value;
      value = 32'(16'($urandom));
      held_write(ADDR_REKEY_ENABLE, value, waits);
      reg_check($sformatf("REKEY_ENABLE written behind %0d wait states of another slave", waits), ADDR_REKEY_ENABLE,
                value, 32'h0000_ffff);
    end

    run_refused_accesses();
  endtask

  // accesses that find the core in reset
  task automatic run_refused_accesses();
    bit [15:0] addresses[4];
    addresses[0] = ADDR_REKEY_ENABLE;
    addresses[1] = stream_address(7, STREAM_CTRL);
    addresses[2] = pn_address(4, 1, 0);
    addresses[3] = template_address(9, 3, 2);
    core_running = 0;
    core_rst_n = 0;
    #(RESET_NS);
    wait_core_running(0);
    for (int i = 0; i < 8; i++) begin
      bit [31:0] data;
      bit error;
      int waits;
      bit write = i[0];
      string kind;
      kind = write ? "write" : "read";
      transfer(write, addresses[i % 4], $urandom, 3'd2, data, error, waits);
      if (!error) fail($sformatf("%s of 0x%04h during the core reset ended OKAY", kind, addresses[i % 4]));
      if (waits != REFUSE_WAIT_CYCLES)
        fail($sformatf("%s of 0x%04h during the core reset ended with ERROR after %0d wait states, expected %0d", kind,
                       addresses[i % 4], waits, REFUSE_WAIT_CYCLES));
      if (i == 3) begin
        reg_check("ID during the core reset", ADDR_ID, ID_VALUE);
        repeat (i) fabric_step();
      end
    end
    core_rst_n = 1;
    wait_core_running(1);
    core_running = 1;
    reg_check("REKEY_ENABLE after the core reset", ADDR_REKEY_ENABLE, 32'h0, 32'h0000_ffff);
  endtask

  // template reads and writes while frames of another stream read the template memory
  task automatic run_templates();
    bit [31:0] line[4];
    bit [31:0] lines[16][4];
    int        streams[16];
    int        numbers[16];
    reset_both();

    for (int word = 0; word < 4; word++) line[word] = $urandom;
    write_template_line(0, 0, line);
    template_known[0] = 1;
    stage_key(1);
    write_ctrl(0, 0, 14, 0);
    write_pn(0, 0, 64'd1);
    install(0, 0);
    write_ctrl(0, 1, 14, 0);
    refill_stream = 0;
    refill_shortest = 14;
    refill_longest = 80;
    refill = 1;
    core_wait(100);
    if (frames_done == 0) fail("no frame of stream 0 within 100 cycles of its first descriptor");

    for (int k = 0; k < 16; k++) begin
      streams[k] = 1 + k % 4;
      numbers[k] = (5 * k) % 16;
      for (int word = 0; word < 4; word++) lines[k][word] = $urandom;
      write_template_line(streams[k], numbers[k], lines[k]);
      for (int word = 0; word < 4; word++)
        reg_check($sformatf("template word %0d of stream %0d line %0d, read at once", word, streams[k], numbers[k]),
                  template_address(streams[k], numbers[k], word), lines[k][word]);
    end

    refill = 0;
    drain();
    for (int k = 0; k < 16; k++)
      for (int word = 0; word < 4; word++)
        reg_check($sformatf("template word %0d of stream %0d line %0d, read after every write", word, streams[k],
                            numbers[k]), template_address(streams[k], numbers[k], word), lines[k][word]);
    if (frames_of_stream[0] < 100) fail($sformatf("only %0d frames of stream 0 during the template accesses", frames_of_stream[0]));
    $display("templates: %0d frames of stream 0 beside 16 line writes and 128 reads", frames_of_stream[0]);
  endtask

  // installs beside saturating traffic, and after frames that fill the in-use counts
  task automatic run_installs();
    int        traffic_frames = 12;
    bit        done;
    real       took;
    longint unsigned left;
    reset_both();
    stage_key(2);

    // stream 0 sends back-to-back 1,518-byte frames into an always-ready sink
    write_ctrl(0, 0, 14, 0);
    write_pn(0, 0, 64'd1);
    install(0, 0);
    write_ctrl(1, 0, 14, 0);
    write_pn(1, 0, 64'd1);
    write_ctrl(0, 1, 14, 0);
    for (int i = 0; i < traffic_frames; i++) feed.push_back(descriptor(0, 1518));
    while (frames_done < 1) core_wait(1);
    start_install(1, 0);
    wait_install(1, 0, 20000.0, done, took);
    left = traffic_frames - frames_done;
    $display("installs: stream 1 installed in %0.0f ns beside stream 0's traffic, %0d of its %0d frames still to leave",
             took, left, traffic_frames);
    if (!done) fail($sformatf("install of stream 1 still busy %0.0f ns after its INSTALL write", took));
    if (left == 0)
      fail($sformatf("install of stream 1 ended %0.0f ns after its INSTALL write, only once stream 0's back-to-back frames had stopped",
                     took));
    drain();
    write_ctrl(0, 0, 14, 0);

    // five frames of each stream taken back to back, so that each count reaches five
    for (int an = 0; an < 2; an++) begin
      longint unsigned margin = '1;
      for (int s = 0; s < 16; s++) begin
        write_ctrl(s, 0, 14, an);
        write_pn(s, an, 64'd1 + 64'(an) * 64'h100);
        install(s, an);
      end
      for (int s = 0; s < 16; s++) begin
        write_ctrl(s, 1, 14, an);
        frames_of_stream[s] = 0;
        accept_cycle[s] = {};
      end
      for (int s = 0; s < 16; s++)
        for (int i = 0; i < 5; i++) feed.push_back(descriptor(s, 14 + 13 * i));
      drain();
      for (int s = 0; s < 16; s++) begin
        if (accept_cycle[s].size() != 5 || frames_of_stream[s] != 5)
          fail($sformatf("stream %0d AN %0d: %0d descriptors taken and %0d frames out, expected 5", s, an,
                         accept_cycle[s].size(), frames_of_stream[s]));
        if (first_end_cycle[s] < accept_cycle[s][4] + 8)
          fail($sformatf("stream %0d AN %0d: its first frame ended before all five of its descriptors were taken", s, an));
        else if (first_end_cycle[s] - accept_cycle[s][4] < margin) margin = first_end_cycle[s] - accept_cycle[s][4];
      end
      for (int s = 0; s < 16; s++) write_ctrl(s, 0, 14, an);
      for (int s = 0; s < 16; s++) install(s, an);
      $display("installs: AN %0d of every stream installed again after five frames each, the fifth taken at least %0d cycles before the first left, longest install %0.0f ns",
               an, margin, longest_install);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "bus";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    fabric_phase_ns = real'($urandom % 2500) / 1000.0;
    $display("run %s, seed %0d, core period %0.6f ns, fabric phase %0.3f ns", test_name, seed, core_period_ns,
             fabric_phase_ns);
    bus_idle();
    case (test_name)
      "bus":       run_bus();
      "templates": run_templates();
      "installs":  run_installs();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
