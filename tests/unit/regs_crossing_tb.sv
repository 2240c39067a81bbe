`timescale 1ns/1ps

module regs_crossing_tb;

  localparam real CORE_PERIOD_NS = 0.853333;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real RESET_NS = 100.0;
  localparam real DRIVE_NS = 0.2;
  localparam int ACCESS_LIMIT = 200;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_REKEY_PENDING = 16'h0010;
  localparam logic [15:0] ADDR_REKEY_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_NEXT_MISSING = 16'h0018;
  localparam logic [15:0] ADDR_FRAMES_SENT = 16'h0020;
  localparam logic [15:0] ADDR_DROP_EXHAUSTED = 16'h0024;
  localparam logic [15:0] ADDR_DROP_INVALID = 16'h0028;
  localparam logic [15:0] ADDR_KEY0 = 16'h0040;
  localparam logic [15:0] ADDR_SALT0 = 16'h0050;
  localparam logic [15:0] ADDR_SSCI = 16'h005C;
  localparam logic [15:0] ADDR_INSTALL = 16'h0060;
  localparam logic [15:0] ADDR_INSTALL_STATUS = 16'h0064;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic core_rst;
  logic fabric_rst;

  // AHB master side
  logic        hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // crossing
  logic        fabric_access_valid;
  logic        fabric_access_write;
  logic [15:0] fabric_access_address;
  logic [31:0] fabric_access_wdata;
  logic        fabric_access_done;
  logic        fabric_access_error;
  logic [31:0] fabric_access_rdata;
  logic        core_running;
  logic        core_access_valid;
  logic        core_access_write;
  logic [15:0] core_access_address;
  logic [31:0] core_access_wdata;
  logic        core_access_done;
  logic [31:0] core_access_rdata;
  logic        irq_request;

  // unit requests
  logic         table_write_valid;
  logic [3:0]   table_write_stream;
  logic         table_write_field;
  logic [63:0]  table_write_data;
  logic [3:0]   table_read_stream;
  logic [31:0]  table_read_control;
  logic [63:0]  table_read_threshold;
  logic         pn_access_valid;
  logic         pn_access_write;
  logic [3:0]   pn_access_stream;
  logic [1:0]   pn_access_an;
  logic [63:0]  pn_access_wdata;
  logic         pn_access_done = 0;
  logic [63:0]  pn_access_rdata = 0;
  logic         install_cmd_valid;
  logic [3:0]   install_cmd_stream;
  logic [1:0]   install_cmd_an;
  logic [255:0] install_cmd_key_word;
  logic         install_cmd_done = 0;
  logic         install_cmd_accepted = 0;
  logic         install_busy = 0;
  logic         event_rekey_valid = 0;
  logic [3:0]   event_rekey_stream = 0;
  logic         event_next_missing_valid = 0;
  logic [3:0]   event_next_missing_stream = 0;
  logic         event_drop_invalid = 0;
  logic         event_drop_exhausted = 0;
  logic         sci_write_valid;
  logic [3:0]   sci_write_stream;
  logic [63:0]  sci_write_data;
  logic [3:0]   sci_read_stream;
  logic [63:0]  sci_read_data;
  logic         template_access_valid;
  logic         template_access_write;
  logic [7:0]   template_access_address;
  logic [127:0] template_access_wdata;
  logic         template_access_done = 0;
  logic [127:0] template_access_rdata = 0;
  logic         event_frame_sent = 0;

  int failures = 0;
  int longest_access = 0;
  string test_name = "all";

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at %0t ns: %s", $time, message);
  endtask

  // clocks with a random phase between them
  initial begin
    int phase_ps;
    phase_ps = $urandom_range(0, 2499);
    #(phase_ps * 0.001);
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // design under test
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst)
  );

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n_async(fabric_rst_n),
    .rst(fabric_rst)
  );

  ahb_slave #(
    .ROUND_UNITS(2)
  ) u_ahb (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .access_valid(fabric_access_valid),
    .access_write(fabric_access_write),
    .access_address(fabric_access_address),
    .access_wdata(fabric_access_wdata),
    .access_done(fabric_access_done),
    .access_error(fabric_access_error),
    .access_rdata(fabric_access_rdata),
    .core_running(core_running)
  );

  cdc_bridge u_cdc (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fabric_access_valid(fabric_access_valid),
    .fabric_access_write(fabric_access_write),
    .fabric_access_address(fabric_access_address),
    .fabric_access_wdata(fabric_access_wdata),
    .fabric_access_done(fabric_access_done),
    .fabric_access_error(fabric_access_error),
    .fabric_access_rdata(fabric_access_rdata),
    .core_running(core_running),
    .irq(irq),
    .core_access_valid(core_access_valid),
    .core_access_write(core_access_write),
    .core_access_address(core_access_address),
    .core_access_wdata(core_access_wdata),
    .core_access_done(core_access_done),
    .core_access_rdata(core_access_rdata),
    .irq_request(irq_request)
  );

  core_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .access_valid(core_access_valid),
    .access_write(core_access_write),
    .access_address(core_access_address),
    .access_wdata(core_access_wdata),
    .access_done(core_access_done),
    .access_rdata(core_access_rdata),
    .irq_request(irq_request),
    .table_write_valid(table_write_valid),
    .table_write_stream(table_write_stream),
    .table_write_field(table_write_field),
    .table_write_data(table_write_data),
    .table_read_stream(table_read_stream),
    .table_read_control(table_read_control),
    .table_read_threshold(table_read_threshold),
    .pn_access_valid(pn_access_valid),
    .pn_access_write(pn_access_write),
    .pn_access_stream(pn_access_stream),
    .pn_access_an(pn_access_an),
    .pn_access_wdata(pn_access_wdata),
    .pn_access_done(pn_access_done),
    .pn_access_rdata(pn_access_rdata),
    .install_cmd_valid(install_cmd_valid),
    .install_cmd_stream(install_cmd_stream),
    .install_cmd_an(install_cmd_an),
    .install_cmd_key_word(install_cmd_key_word),
    .install_cmd_done(install_cmd_done),
    .install_cmd_accepted(install_cmd_accepted),
    .install_busy(install_busy),
    .event_rekey_valid(event_rekey_valid),
    .event_rekey_stream(event_rekey_stream),
    .event_next_missing_valid(event_next_missing_valid),
    .event_next_missing_stream(event_next_missing_stream),
    .event_drop_invalid(event_drop_invalid),
    .event_drop_exhausted(event_drop_exhausted),
    .sci_write_valid(sci_write_valid),
    .sci_write_stream(sci_write_stream),
    .sci_write_data(sci_write_data),
    .sci_read_stream(sci_read_stream),
    .sci_read_data(sci_read_data),
    .template_access_valid(template_access_valid),
    .template_access_write(template_access_write),
    .template_access_address(template_access_address),
    .template_access_wdata(template_access_wdata),
    .template_access_done(template_access_done),
    .template_access_rdata(template_access_rdata),
    .event_frame_sent(event_frame_sent)
  );

  // stand-in for the context unit's stream table
  logic        table_enable [16];
  logic        table_prbs [16];
  logic [7:0]  table_header_length [16];
  logic [1:0]  table_an [16];
  logic        table_next_ready [16];
  logic [63:0] table_threshold [16];
  logic        next_ready_set = 0;
  logic [3:0]  next_ready_stream = 0;

  // the table's read word is only good from the cycle after its select settles, so the stand-in
  // drives noise in the cycle in which the select changes
  logic [3:0] table_select_before;
  logic       table_select_moved;

  always @(posedge core_clk) begin
    table_select_before <= table_read_stream;
  end

  assign table_select_moved = (table_read_stream != table_select_before);

  always_comb begin
    if (table_select_moved) begin
      table_read_control = {$urandom};
      table_read_threshold = {$urandom, $urandom};
    end else begin
      table_read_control = {14'd0, table_an[table_read_stream], table_header_length[table_read_stream],
                            3'd0, table_next_ready[table_read_stream], 2'd0,
                            table_prbs[table_read_stream], table_enable[table_read_stream]};
      table_read_threshold = table_threshold[table_read_stream];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int s = 0; s < 16; s++) begin
        table_enable[s] <= 1'b0;
        table_prbs[s] <= 1'b0;
        table_header_length[s] <= 8'd0;
        table_an[s] <= 2'd0;
        table_next_ready[s] <= 1'b0;
        table_threshold[s] <= 64'd0;
      end
    end else if (table_write_valid) begin
      if (table_write_field) begin
        table_threshold[table_write_stream] <= table_write_data;
      end else begin
        table_enable[table_write_stream] <= table_write_data[0];
        table_prbs[table_write_stream] <= table_write_data[1];
        table_header_length[table_write_stream] <= table_write_data[15:8];
        table_an[table_write_stream] <= table_write_data[17:16];
        if (table_write_data[17:16] != table_an[table_write_stream]) begin
          table_next_ready[table_write_stream] <= 1'b0;
        end
      end
    end else if (next_ready_set) begin
      table_next_ready[next_ready_stream] <= 1'b1;
    end
  end

  // stand-in for the SCI table, which no reset clears and which registers both the read select and the word
  logic [63:0] sci_table [16];
  logic [3:0]  sci_select_q;

  always @(posedge core_clk) begin
    sci_select_q <= sci_read_stream;
    sci_read_data <= sci_table[sci_select_q];
  end

  always @(posedge core_clk) begin
    if (sci_write_valid) begin
      sci_table[sci_write_stream] <= sci_write_data;
    end
  end

  // stand-ins for the packet-number and template memories, answering after a random delay
  logic [63:0]  pn_memory [64];
  logic [127:0] template_memory [256];

  initial begin
    forever begin
      @(posedge core_clk);
      if (pn_access_valid && !core_rst) begin
        logic        write;
        logic [5:0]  address;
        logic [63:0] wdata;
        int          delay;
        write = pn_access_write;
        address = {pn_access_stream, pn_access_an};
        wdata = pn_access_wdata;
        delay = $urandom_range(0, 4);
        repeat (delay) begin
          @(posedge core_clk);
          if (core_rst) break;
          if (!pn_access_valid || pn_access_write != write || {pn_access_stream, pn_access_an} != address
              || (write && pn_access_wdata != wdata)) begin
            fail("packet-number request changed before its done");
          end
        end
        if (!core_rst) begin
          #(DRIVE_NS);
          if (write) begin
            pn_memory[address] = wdata;
          end
          pn_access_rdata = pn_memory[address];
          pn_access_done = 1;
          @(posedge core_clk);
          #(DRIVE_NS);
          pn_access_done = 0;
          pn_access_rdata = {$urandom, $urandom};
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (template_access_valid && !core_rst) begin
        logic         write;
        logic [7:0]   address;
        logic [127:0] wdata;
        int           delay;
        write = template_access_write;
        address = template_access_address;
        wdata = template_access_wdata;
        delay = $urandom_range(0, 8);
        repeat (delay) begin
          @(posedge core_clk);
          if (core_rst) break;
          if (!template_access_valid || template_access_write != write || template_access_address != address) begin
            fail("template request changed before its done");
          end
        end
        if (!core_rst) begin
          #(DRIVE_NS);
          if (write) begin
            template_memory[address] = wdata;
          end else begin
            template_access_rdata = template_memory[address];
          end
          template_access_done = 1;
          @(posedge core_clk);
          #(DRIVE_NS);
          template_access_done = 0;
          template_access_rdata = {4{$urandom}};
        end
      end
    end
  end

  // stand-in for install admission: accepted for a disabled stream or the next AN
  logic [255:0] installed_key_word;
  logic [3:0]   installed_stream;
  logic [1:0]   installed_an;
  int           installs_accepted = 0;
  int           install_busy_cycles = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_NS);
      if (core_rst) begin
        install_busy = 0;
        install_busy_cycles = 0;
      end else if (install_busy_cycles > 0) begin
        install_busy_cycles--;
        install_busy = (install_busy_cycles > 0);
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (install_cmd_valid && !core_rst) begin
        int  delay;
        logic accept;
        delay = $urandom_range(1, 3);
        repeat (delay) @(posedge core_clk);
        if (!core_rst) begin
          #(DRIVE_NS);
          accept = !table_enable[install_cmd_stream] || install_cmd_an == table_an[install_cmd_stream] + 2'd1;
          install_cmd_done = 1;
          install_cmd_accepted = accept;
          if (accept) begin
            installed_key_word = install_cmd_key_word;
            installed_stream = install_cmd_stream;
            installed_an = install_cmd_an;
            installs_accepted++;
            install_busy = 1;
            install_busy_cycles = 200;
          end
          @(posedge core_clk);
          #(DRIVE_NS);
          install_cmd_done = 0;
          install_cmd_accepted = 0;
        end
      end
    end
  end

  // AHB-Lite protocol checks
  logic error_first_seen = 0;
  logic fabric_reset_acting = 0;

  always @(posedge fabric_clk) begin
    if (error_first_seen && !fabric_rst && !(hresp && hreadyout)) begin
      fail("ERROR response without its second cycle");
    end
    error_first_seen <= hresp && !hreadyout;
    if (fabric_reset_acting && fabric_rst_n === 1'b0) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("fabric reset: HREADYOUT %b, HRESP %b, irq %b", hreadyout, hresp, irq));
      end
    end
    fabric_reset_acting <= fabric_rst;
  end

  // AHB-Lite master, one transfer at a time; a fabric reset cuts it
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error,
                            output logic cut);
    int waited;
    rdata = 'x;
    error = 0;
    cut = 0;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do begin
      @(posedge fabric_clk);
    end while (!hreadyout && fabric_rst_n);
    #(DRIVE_NS);
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        cut = 1;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        if (!error && waited + 1 > longest_access) longest_access = waited + 1;
        break;
      end
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("access to 0x%04h not ended in %0d fabric cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    #(DRIVE_NS);
    hwdata = $urandom;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    logic cut;
    ahb_access(1, address, data, 3'd2, unused, error, cut);
    if (error || cut) fail($sformatf("write of 0x%08h to 0x%04h ended with ERROR", data, address));
  endtask

  task automatic check_register(string what, logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic error;
    logic cut;
    ahb_access(0, address, 32'd0, 3'd2, data, error, cut);
    if (error || cut) begin
      fail($sformatf("%s (0x%04h): read ended with ERROR", what, address));
    end else if (data !== expected) begin
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic check_error(string what, logic write, logic [15:0] address, logic [2:0] size);
    logic [31:0] data;
    logic error;
    logic cut;
    ahb_access(write, address, 32'hDEAD_BEEF, size, data, error, cut);
    if (!error) fail($sformatf("%s (0x%04h, size %0d): no ERROR response", what, address, size));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
    #(DRIVE_NS);
  endtask

  task automatic pulse_events(ref logic valid, input int count);
    repeat (count) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      valid = 1;
      @(posedge core_clk);
      #(DRIVE_NS);
      valid = 0;
    end
  endtask

  function automatic logic [15:0] stream_address(int stream, int offset);
    return 16'h1000 + 16'(stream * 'h40 + offset);
  endfunction

  // both resets together at their minimum length
  task automatic reset_both();
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    fabric_rst_n = 1;
    fabric_cycles(3);
  endtask

  // every register type through the crossing
  task automatic test_registers();
    logic [255:0] expected_key;

    check_register("ID", ADDR_ID, 32'h4B4D5347);
    check_register("CONFIG", ADDR_CONFIG, 32'h0000_1002);
    check_register("STATUS", ADDR_STATUS, 32'h1);
    check_register("unmapped global word", 16'h000C, 32'h0);
    check_register("unmapped global word", 16'h0030, 32'h0);

    // enable mask and pending bits
    write_register(ADDR_REKEY_ENABLE, 32'hFFFF_0008);
    check_register("REKEY_ENABLE", ADDR_REKEY_ENABLE, 32'h0000_0008);
    event_rekey_stream = 4'd3;
    pulse_events(event_rekey_valid, 1);
    event_rekey_stream = 4'd7;
    pulse_events(event_rekey_valid, 1);
    check_register("REKEY_PENDING after two events", ADDR_REKEY_PENDING, 32'h0000_0088);
    fabric_cycles(4);
    if (irq !== 1'b1) fail("irq low with an enabled pending bit");
    write_register(ADDR_REKEY_PENDING, 32'h0000_0008);
    check_register("REKEY_PENDING after W1C", ADDR_REKEY_PENDING, 32'h0000_0080);
    fabric_cycles(4);
    if (irq !== 1'b0) fail("irq high with no enabled pending bit");

    // a clear that meets an event of the same stream keeps the bit
    event_rekey_stream = 4'd7;
    fork
      write_register(ADDR_REKEY_PENDING, 32'h0000_0080);
      begin
        repeat (60) begin
          @(posedge core_clk);
          #(DRIVE_NS);
          event_rekey_valid = 1;
        end
        event_rekey_valid = 0;
      end
    join
    check_register("REKEY_PENDING, clear met by an event", ADDR_REKEY_PENDING, 32'h0000_0080);
    write_register(ADDR_REKEY_PENDING, 32'hFFFF_FFFF);
    check_register("REKEY_PENDING cleared", ADDR_REKEY_PENDING, 32'h0);

    event_next_missing_stream = 4'd12;
    pulse_events(event_next_missing_valid, 1);
    check_register("NEXT_MISSING", ADDR_NEXT_MISSING, 32'h0000_1000);
    write_register(ADDR_NEXT_MISSING, 32'h0000_0FFF);
    check_register("NEXT_MISSING after a W1C of other bits", ADDR_NEXT_MISSING, 32'h0000_1000);
    write_register(ADDR_NEXT_MISSING, 32'h0000_1000);
    check_register("NEXT_MISSING cleared", ADDR_NEXT_MISSING, 32'h0);

    // counters
    pulse_events(event_frame_sent, 5);
    check_register("FRAMES_SENT", ADDR_FRAMES_SENT, 32'd5);
    write_register(ADDR_FRAMES_SENT, 32'hFFFF_FFFF);
    pulse_events(event_frame_sent, 2);
    check_register("FRAMES_SENT wraps", ADDR_FRAMES_SENT, 32'd1);
    pulse_events(event_drop_exhausted, 3);
    check_register("DROP_EXHAUSTED", ADDR_DROP_EXHAUSTED, 32'd3);
    write_register(ADDR_DROP_EXHAUSTED, 32'h1234_5678);
    check_register("DROP_EXHAUSTED written", ADDR_DROP_EXHAUSTED, 32'h1234_5678);
    pulse_events(event_drop_invalid, 4);
    check_register("DROP_INVALID", ADDR_DROP_INVALID, 32'd4);
    write_register(ADDR_DROP_INVALID, 32'h0000_0100);
    pulse_events(event_drop_invalid, 1);
    check_register("DROP_INVALID written", ADDR_DROP_INVALID, 32'h0000_0101);

    // stream control and state
    write_register(stream_address(5, 'h00), 32'hFF02_2A02);
    check_register("CTRL of a disabled stream", stream_address(5, 'h00), 32'h0002_2A02);
    check_register("STATE", stream_address(5, 'h04), 32'h0000_0002);
    write_register(stream_address(5, 'h00), 32'h0003_2A01);
    check_register("CTRL, AN kept by an enabling write", stream_address(5, 'h00), 32'h0002_2A01);
    write_register(stream_address(5, 'h00), 32'h0001_3000);
    check_register("CTRL, AN kept while enabled", stream_address(5, 'h00), 32'h0002_3000);
    write_register(stream_address(5, 'h00), 32'h0001_3000);
    check_register("CTRL, AN written while disabled", stream_address(5, 'h00), 32'h0001_3000);
    next_ready_stream = 4'd5;
    pulse_events(next_ready_set, 1);
    check_register("STATE with next-ready", stream_address(5, 'h04), 32'h0000_0011);
    check_register("unmapped stream word", stream_address(5, 'h18), 32'h0);

    // 64-bit fields through the one holding register
    write_register(stream_address(9, 'h08), 32'h89AB_CDEF);
    check_register("THRESHOLD_LO before its high word", stream_address(9, 'h08), 32'h0);
    write_register(stream_address(9, 'h0C), 32'h0123_4567);
    check_register("THRESHOLD_LO", stream_address(9, 'h08), 32'h89AB_CDEF);
    check_register("THRESHOLD_HI", stream_address(9, 'h0C), 32'h0123_4567);
    if (table_threshold[9] !== 64'h0123_4567_89AB_CDEF) fail("threshold not committed as one word");

    write_register(stream_address(14, 'h10), 32'h4455_6677);
    write_register(stream_address(14, 'h14), 32'h0011_2233);
    check_register("SCI_LO", stream_address(14, 'h10), 32'h4455_6677);
    check_register("SCI_HI", stream_address(14, 'h14), 32'h0011_2233);
    if (sci_table[14] !== 64'h0011_2233_4455_6677) fail("SCI not committed as one word");

    for (int an = 0; an < 4; an++) begin
      write_register(stream_address(6, 'h20 + 8 * an), 32'hA000_0000 + 32'(an));
      write_register(stream_address(6, 'h24 + 8 * an), 32'hB000_0000 + 32'(an));
    end
    for (int an = 0; an < 4; an++) begin
      if (pn_memory[{4'd6, 2'(an)}] !== {32'hB000_0000 + 32'(an), 32'hA000_0000 + 32'(an)}) begin
        fail($sformatf("PN of stream 6 AN %0d not written as one word", an));
      end
    end
    check_register("PN_LO", stream_address(6, 'h28), 32'hA000_0001);
    @(posedge core_clk);
    #(DRIVE_NS);
    pn_memory[{4'd6, 2'd1}] = 64'hCCCC_CCCC_DDDD_DDDD;
    check_register("PN_HI returns the capture of the last PN_LO read", stream_address(6, 'h2C), 32'hB000_0001);
    check_register("PN_HI of another AN returns the same capture", stream_address(6, 'h3C), 32'hB000_0001);
    check_register("PN_LO", stream_address(6, 'h28), 32'hDDDD_DDDD);
    check_register("PN_HI", stream_address(6, 'h2C), 32'hCCCC_CCCC);

    // key staging and install
    for (int w = 0; w < 4; w++) write_register(ADDR_KEY0 + 16'(4 * w), 32'h1111_1111 * 32'(w + 1));
    for (int w = 0; w < 3; w++) write_register(ADDR_SALT0 + 16'(4 * w), 32'h5A5A_0000 + 32'(w));
    write_register(ADDR_SSCI, 32'hC0DE_0001);
    check_register("KEY0 is write-only", ADDR_KEY0, 32'h0);
    check_register("SSCI is write-only", ADDR_SSCI, 32'h0);
    expected_key = {32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444,
                    32'h5A5A_0000, 32'h5A5A_0001, 32'h5A5A_0002, 32'hC0DE_0001};
    write_register(ADDR_INSTALL, 32'h0000_0012);
    if (installs_accepted != 1) fail("install not handed to the context");
    if (installed_key_word !== expected_key) fail("install key word differs from the staged words");
    if (installed_stream !== 4'd2 || installed_an !== 2'd1) fail("install stream or AN wrong");
    check_register("INSTALL_STATUS while busy", ADDR_INSTALL_STATUS, 32'h0000_0121);
    write_register(ADDR_INSTALL, 32'h0000_0023);
    check_register("INSTALL_STATUS after a command while busy", ADDR_INSTALL_STATUS, 32'h0000_0233);
    if (installs_accepted != 1) fail("install while busy reached the context");
    wait (!install_busy);
    write_register(ADDR_INSTALL, 32'h0000_0014);
    wait (!install_busy);
    check_register("INSTALL_STATUS done", ADDR_INSTALL_STATUS, 32'h0000_0144);
    write_register(stream_address(4, 'h00), 32'h0000_0E01);
    write_register(ADDR_INSTALL, 32'h0000_0034);
    check_register("INSTALL_STATUS rejected", ADDR_INSTALL_STATUS, 32'h0000_0342);

    // template lines
    for (int w = 0; w < 4; w++) write_register(16'h8000 + 16'h0300 + 16'h0050 + 16'(4 * w), 32'h7000_0000 + 32'(w));
    if (template_memory[8'h35] !== {32'h7000_0000, 32'h7000_0001, 32'h7000_0002, 32'h7000_0003}) begin
      fail("template line not written as one line");
    end
    for (int w = 0; w < 4; w++) check_register("template word", 16'h8000 + 16'h0350 + 16'(4 * w), 32'h7000_0000 + 32'(w));
    check_register("unmapped template space", 16'h9000, 32'h0);
  endtask

  // stream words read right after an access to another stream, so that every read moves the select
  task automatic test_remote_reads();
    logic [31:0] control [16];
    logic [63:0] threshold [16];
    logic [63:0] sci [16];
    int          order [16];

    // from a cleared stream table, so that every AN write lands
    reset_both();
    for (int s = 0; s < 16; s++) begin
      control[s] = {14'd0, 2'(s + 1), 8'(20 + 7 * s), 6'd0, 1'(s % 3 == 0), 1'b0};
      threshold[s] = {32'h7100_0000 + 32'(s), 32'h0C00_0000 + 32'(s)};
      sci[s] = {32'h5C10_0000 + 32'(s), 32'h0000_A500 + 32'(s)};
      write_register(stream_address(s, 'h00), control[s]);
      write_register(stream_address(s, 'h08), threshold[s][31:0]);
      write_register(stream_address(s, 'h0C), threshold[s][63:32]);
      write_register(stream_address(s, 'h10), sci[s][31:0]);
      write_register(stream_address(s, 'h14), sci[s][63:32]);
      order[s] = (7 * s + 3) % 16;
    end

    for (int pass = 0; pass < 6; pass++) begin
      for (int index = 0; index < 16; index++) begin
        int s;
        int other;
        s = order[index];
        other = (s + 1 + pass) % 16;
        case (pass)
          0: check_register("CTRL after another stream", stream_address(s, 'h00), control[s]);
          1: check_register("STATE after another stream", stream_address(s, 'h04), {27'd0, 1'b0, 2'd0, control[s][17:16]});
          2: check_register("THRESHOLD_LO after another stream", stream_address(s, 'h08), threshold[s][31:0]);
          3: check_register("THRESHOLD_HI after another stream", stream_address(s, 'h0C), threshold[s][63:32]);
          4: check_register("SCI_LO after another stream", stream_address(s, 'h10), sci[s][31:0]);
          default: check_register("SCI_HI after another stream", stream_address(s, 'h14), sci[s][63:32]);
        endcase
        check_register("SCI_HI of a neighbour", stream_address(other, 'h14), sci[other][63:32]);
      end
    end
  endtask

  // back-to-back reads of two registers, the clocks' phase drifting between them
  task automatic test_back_to_back();
    write_register(ADDR_REKEY_ENABLE, 32'h0000_A1A1);
    write_register(ADDR_DROP_INVALID, 32'h5EED_0001);
    for (int pair = 0; pair < 150; pair++) begin
      check_register("REKEY_ENABLE back to back", ADDR_REKEY_ENABLE, 32'h0000_A1A1);
      check_register("DROP_INVALID back to back", ADDR_DROP_INVALID, 32'h5EED_0001);
      check_register("ID between core reads", ADDR_ID, 32'h4B4D5347);
    end
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic error;
    logic cut;

    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        check_error("read of a wrong size", 0, ADDR_REKEY_ENABLE, 3'(size));
        check_error("write of a wrong size", 1, ADDR_REKEY_ENABLE, 3'(size));
        check_error("read of a local register with a wrong size", 0, ADDR_ID, 3'(size));
      end
    end
    check_error("misaligned read", 0, ADDR_REKEY_ENABLE + 16'd2, 3'd2);
    check_error("misaligned write", 1, ADDR_FRAMES_SENT + 16'd1, 3'd2);
    write_register(ADDR_REKEY_ENABLE, 32'h0000_00F0);
    check_register("REKEY_ENABLE after refused writes", ADDR_REKEY_ENABLE, 32'h0000_00F0);

    // accesses while the core is in reset
    core_rst_n = 0;
    fabric_cycles(12);
    check_register("STATUS during the core reset", ADDR_STATUS, 32'h0);
    check_register("ID during the core reset", ADDR_ID, 32'h4B4D5347);
    check_error("read during the core reset", 0, ADDR_REKEY_ENABLE, 3'd2);
    check_error("write during the core reset", 1, ADDR_REKEY_ENABLE, 3'd2);
    check_error("PN read during the core reset", 0, stream_address(1, 'h20), 3'd2);
    #(RESET_NS);
    core_rst_n = 1;
    ahb_access(0, ADDR_REKEY_ENABLE, 32'd0, 3'd2, data, error, cut);
    if (error || data !== 32'h0) fail("first access after the core reset not served, or enable mask not cleared");
  endtask

  // a core reset of minimum length in each cycle of one access
  task automatic test_core_reset_cut();
    logic [31:0] data;
    logic error;
    logic cut;
    int oks = 0;
    int errors = 0;

    for (int offset = 0; offset < 40; offset++) begin
      write_register(ADDR_REKEY_ENABLE, 32'h0000_5A5A);
      write_register(stream_address(2, 'h20), 32'h0000_2222);
      write_register(stream_address(2, 'h24), 32'h0000_0777);
      fork
        ahb_access(0, (offset % 2) ? stream_address(2, 'h20) : ADDR_REKEY_ENABLE, 32'd0, 3'd2, data, error, cut);
        begin
          core_cycles(offset);
          core_rst_n = 0;
          #(RESET_NS);
          core_rst_n = 1;
        end
      join
      if (!error) begin
        oks++;
        if (data !== ((offset % 2) ? 32'h0000_2222 : 32'h0000_5A5A)) begin
          fail($sformatf("core reset %0d core cycles into a read: OKAY with 0x%08h", offset, data));
        end
      end else begin
        errors++;
      end

      // first access after the release, and then a normal round trip
      ahb_access(0, ADDR_REKEY_ENABLE, 32'd0, 3'd2, data, error, cut);
      if (error || data !== 32'h0) begin
        fail($sformatf("first access after a core reset at offset %0d: error %0d data 0x%08h", offset, error, data));
      end
      write_register(ADDR_FRAMES_SENT, 32'(offset));
      check_register("FRAMES_SENT after a core reset", ADDR_FRAMES_SENT, 32'(offset));
    end
    $display("core reset in mid-access: %0d ended OKAY, %0d ended ERROR", oks, errors);
    if (oks == 0 || errors == 0) fail("core reset sweep did not reach both outcomes");
  endtask

  // a fabric reset of minimum length in each cycle of one access, the core going on
  task automatic test_fabric_reset_cut();
    logic [31:0] data;
    logic error;
    logic cut;
    logic [31:0] enable_value;
    int written = 0;

    // negative offsets assert the pin before the address phase, so the synchronized reset lands on the request
    write_register(ADDR_FRAMES_SENT, 32'hF0F0_0000);
    for (int offset = -12; offset < 40; offset++) begin
      enable_value = 32'(offset + 100);
      write_register(ADDR_REKEY_ENABLE, 32'h0000_8000);
      fork
        begin
          if (offset < 0) core_cycles(-offset);
          if (offset % 2) begin
            ahb_access(1, ADDR_REKEY_ENABLE, enable_value, 3'd2, data, error, cut);
          end else begin
            ahb_access(0, ADDR_FRAMES_SENT, 32'd0, 3'd2, data, error, cut);
          end
        end
        begin
          if (offset > 0) core_cycles(offset);
          fabric_rst_n = 0;
          #(RESET_NS);
          fabric_rst_n = 1;
        end
      join

      // the AHB side leaves reset three fabric cycles after the pin
      fabric_cycles(3);
      ahb_access(0, ADDR_REKEY_ENABLE, 32'd0, 3'd2, data, error, cut);
      if (error || cut) begin
        fail($sformatf("first access after a fabric reset at offset %0d ended with ERROR", offset));
      end else if (offset % 2) begin
        if (data !== 32'h0000_8000 && data !== enable_value) begin
          fail($sformatf("cut write left REKEY_ENABLE at 0x%08h", data));
        end
        if (data === enable_value) written++;
      end else if (data !== 32'h0000_8000) begin
        fail($sformatf("first read after a fabric reset at offset %0d returned 0x%08h, the cut read's data?", offset, data));
      end
    end
    $display("fabric reset in mid-write: %0d of 26 cut writes took effect", written);
    if (written == 0 || written == 26) fail("fabric reset sweep did not reach both outcomes of a cut write");
    check_register("FRAMES_SENT untouched by fabric resets", ADDR_FRAMES_SENT, 32'hF0F0_0000);
  endtask

  // both resets together, released in either order
  task automatic test_both_resets();
    logic [31:0] data;
    logic error;
    logic cut;

    for (int offset = 0; offset < 24; offset++) begin
      write_register(ADDR_REKEY_ENABLE, 32'h0000_0C0C);
      fork
        ahb_access(0, stream_address(3, 'h20), 32'd0, 3'd2, data, error, cut);
        begin
          core_cycles(offset);
          core_rst_n = 0;
          fabric_rst_n = 0;
          #(RESET_NS);
          if (offset % 2) begin
            core_rst_n = 1;
            core_cycles(offset);
            fabric_rst_n = 1;
          end else begin
            fabric_rst_n = 1;
            core_cycles(offset);
            core_rst_n = 1;
          end
        end
      join
      fabric_cycles(3);
      ahb_access(0, ADDR_REKEY_ENABLE, 32'd0, 3'd2, data, error, cut);
      if (error || cut || data !== 32'h0) begin
        fail($sformatf("first access after both resets at offset %0d: error %0d data 0x%08h", offset, error, data));
      end
    end
  endtask

  // an access in the first cycle after each reset ends, with no access before
  task automatic test_first_access();
    logic [31:0] data;
    logic error;
    logic cut;

    write_register(ADDR_REKEY_ENABLE, 32'h0000_0033);
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ahb_access(1, ADDR_REKEY_ENABLE, 32'h0000_0044, 3'd2, data, error, cut);
    if (error) fail("write in the first cycle after the core reset ended with ERROR");
    check_register("REKEY_ENABLE after a first write", ADDR_REKEY_ENABLE, 32'h0000_0044);

    @(negedge fabric_clk);
    fabric_rst_n = 0;
    #(RESET_NS);
    fabric_rst_n = 1;
    fabric_cycles(3);
    ahb_access(1, ADDR_REKEY_ENABLE, 32'h0000_0055, 3'd2, data, error, cut);
    if (error) fail("write in the first cycle after the fabric reset ended with ERROR");
    check_register("REKEY_ENABLE after a first write", ADDR_REKEY_ENABLE, 32'h0000_0055);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int line = 0; line < 256; line++) template_memory[line] = '0;
    for (int address = 0; address < 64; address++) pn_memory[address] = '0;
    for (int s = 0; s < 16; s++) sci_table[s] = '0;
    reset_both();

    if (test_name == "all" || test_name == "registers") test_registers();
    if (test_name == "all" || test_name == "remote_reads") test_remote_reads();
    if (test_name == "all" || test_name == "back_to_back") test_back_to_back();
    if (test_name == "all" || test_name == "errors") test_errors();
    if (test_name == "all" || test_name == "core_reset") test_core_reset_cut();
    if (test_name == "all" || test_name == "fabric_reset") test_fabric_reset_cut();
    if (test_name == "all" || test_name == "both_resets") test_both_resets();
    if (test_name == "all" || test_name == "first_access") test_first_access();

    $display("longest access without a reset: %0d fabric cycles of data phase", longest_access);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("regs_crossing_tb failed");
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("BENCH FAIL: watchdog");
    $error("regs_crossing_tb watchdog");
    $finish;
  end

endmodule
