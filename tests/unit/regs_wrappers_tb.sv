`timescale 1ns/1ps

module regs_wrappers_tb;

  localparam real PERIOD_NS = 0.853333;
  localparam real DRIVE_NS = 0.1;

  logic clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  int   failures = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // single-port memory wrapper
  logic         ram_ce = 0;
  logic         ram_we = 0;
  logic [7:0]   ram_addr = 0;
  logic [127:0] ram_wdata = 0;
  logic [127:0] ram_rdata;

  sram_template_256x128 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // two-port packet-number wrapper
  logic        pn_re = 0;
  logic [5:0]  pn_raddr = 0;
  logic [63:0] pn_rdata;
  logic        pn_we = 0;
  logic [5:0]  pn_waddr = 0;
  logic [63:0] pn_wdata = 0;

  sram_pn_64x64 u_pn (
    .clk(clk),
    .scan_en(scan_en),
    .re(pn_re),
    .raddr(pn_raddr),
    .rdata(pn_rdata),
    .we(pn_we),
    .waddr(pn_waddr),
    .wdata(pn_wdata)
  );

  // the other memory wrappers, written and read once each
  logic [255:0] key_rdata;
  logic [63:0]  h_rdata;
  logic [127:0] rk_rdata;
  logic         small_ce = 0;
  logic         small_we = 0;

  sram_key_64x256 u_key (
    .clk(clk),
    .scan_en(scan_en),
    .ce(small_ce),
    .we(small_we),
    .addr(6'd9),
    .wdata({8{32'h600D_0000 + 32'd9}}),
    .rdata(key_rdata)
  );

  sram_h_128x64 u_h (
    .clk(clk),
    .scan_en(scan_en),
    .ce(small_ce),
    .we(small_we),
    .addr(7'd100),
    .wdata(64'h0123_4567_89AB_CDEF),
    .rdata(h_rdata)
  );

  sram_rk_256x128 u_rk (
    .clk(clk),
    .scan_en(scan_en),
    .ce(small_ce),
    .we(small_we),
    .addr(8'd200),
    .wdata({4{32'hFEED_0001}}),
    .rdata(rk_rdata)
  );

  // clock gate
  logic gate_enable = 0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // synchronizers
  logic sync_d = 0;
  logic sync_q;
  logic rst_n_async = 0;
  logic rst_out;

  sync_cell u_sync (
    .clk(clk),
    .rst(rst),
    .d(sync_d),
    .q(sync_q)
  );

  reset_sync u_reset (
    .clk(clk),
    .rst_n_async(rst_n_async),
    .rst(rst_out)
  );

  // register slice under random traffic
  logic        in_valid = 0;
  logic        in_ready;
  logic [47:0] in_data = 0;
  logic        out_valid;
  logic        out_ready = 0;
  logic [47:0] out_data;

  // three lanes of 16 bits, so that each copy of the read select is exercised
  register_slice #(
    .WIDTH(48)
  ) u_slice (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // stream rules at the output: a word offered and not taken stays, unchanged, until taken
  logic        slice_waiting = 0;
  logic [47:0] slice_waiting_data;

  always @(posedge clk) begin
    if (!rst && slice_waiting) begin
      if (out_valid !== 1'b1) fail("register slice: out_valid fell before its word was taken");
      else if (out_data !== slice_waiting_data) fail("register slice: out_data changed while waiting for out_ready");
    end
    slice_waiting <= !rst && out_valid && !out_ready;
    slice_waiting_data <= out_data;
  end

  task automatic test_memories();
    // write two words, then read them back one cycle after the address
    ram_ce = 1;
    ram_we = 1;
    ram_addr = 8'h12;
    ram_wdata = {4{32'hAAAA_0012}};
    step();
    ram_addr = 8'h34;
    ram_wdata = {4{32'hBBBB_0034}};
    step();
    ram_we = 0;
    ram_addr = 8'h12;
    step();
    if (ram_rdata !== {4{32'hAAAA_0012}}) fail("template wrapper: word 0x12 not read in one cycle");
    ram_addr = 8'h34;
    step();
    if (ram_rdata !== {4{32'hBBBB_0034}}) fail("template wrapper: word 0x34 not read in one cycle");

    // rdata holds while idle and while writing
    ram_ce = 0;
    step(3);
    if (ram_rdata !== {4{32'hBBBB_0034}}) fail("template wrapper: rdata not held while idle");
    ram_ce = 1;
    ram_we = 1;
    ram_addr = 8'h12;
    ram_wdata = {4{32'hCCCC_0012}};
    step();
    if (ram_rdata !== {4{32'hBBBB_0034}}) fail("template wrapper: rdata changed by a write");

    // scan_en holds the enables off
    scan_en = 1;
    ram_addr = 8'h34;
    ram_wdata = {4{32'hDEAD_DEAD}};
    step();
    ram_we = 0;
    ram_addr = 8'h12;
    step();
    if (ram_rdata !== {4{32'hBBBB_0034}}) fail("template wrapper: read under scan_en");
    ram_addr = 8'h34;
    scan_en = 0;
    step();
    if (ram_rdata !== {4{32'hBBBB_0034}}) fail("template wrapper: write under scan_en took effect");
    ram_addr = 8'h12;
    step();
    if (ram_rdata !== {4{32'hCCCC_0012}}) fail("template wrapper: write before scan_en lost");
    ram_ce = 0;

    // packet-number memory: read and write ports in one cycle at different addresses
    pn_we = 1;
    pn_waddr = 6'd5;
    pn_wdata = 64'h5555_0000_0000_0005;
    step();
    pn_waddr = 6'd6;
    pn_wdata = 64'h6666_0000_0000_0006;
    pn_re = 1;
    pn_raddr = 6'd5;
    step();
    pn_we = 0;
    if (pn_rdata !== 64'h5555_0000_0000_0005) fail("PN wrapper: read beside a write");
    pn_raddr = 6'd6;
    step();
    pn_re = 0;
    if (pn_rdata !== 64'h6666_0000_0000_0006) fail("PN wrapper: second word");
    step(2);
    if (pn_rdata !== 64'h6666_0000_0000_0006) fail("PN wrapper: rdata not held while idle");
    scan_en = 1;
    pn_we = 1;
    pn_re = 1;
    pn_waddr = 6'd6;
    pn_wdata = '0;
    pn_raddr = 6'd5;
    step();
    scan_en = 0;
    pn_we = 0;
    if (pn_rdata !== 64'h6666_0000_0000_0006) fail("PN wrapper: read under scan_en");
    pn_raddr = 6'd6;
    step();
    pn_re = 0;
    if (pn_rdata !== 64'h6666_0000_0000_0006) fail("PN wrapper: write under scan_en took effect");

    small_ce = 1;
    small_we = 1;
    step();
    small_we = 0;
    step();
    small_ce = 0;
    if (key_rdata !== {8{32'h600D_0009}}) fail("key wrapper: word not read back");
    if (h_rdata !== 64'h0123_4567_89AB_CDEF) fail("H wrapper: word not read back");
    if (rk_rdata !== {4{32'hFEED_0001}}) fail("round-key wrapper: word not read back");
  endtask

  task automatic test_clock_gate();
    int edges_before;
    gate_enable = 1;
    edges_before = gated_edges;
    step(4);
    if (gated_edges - edges_before != 4) fail($sformatf("clock gate: %0d edges in 4 enabled cycles", gated_edges - edges_before));
    gate_enable = 0;
    edges_before = gated_edges;
    step(4);
    if (gated_edges != edges_before) fail("clock gate: edges while disabled");
    scan_en = 1;
    edges_before = gated_edges;
    step(4);
    if (gated_edges - edges_before != 4) fail("clock gate: scan_en does not open it");
    scan_en = 0;
    step();
  endtask

  task automatic test_synchronizers();
    rst = 0;
    sync_d = 1;
    step();
    if (sync_q !== 1'b0) fail("sync_cell: output after one cycle");
    step();
    if (sync_q !== 1'b1) fail("sync_cell: output not after two cycles");
    rst = 1;
    step();
    if (sync_q !== 1'b0) fail("sync_cell: not cleared by its reset");
    rst = 0;
    sync_d = 0;
    step(2);

    rst_n_async = 0;
    step(4);
    if (rst_out !== 1'b1) fail("reset_sync: not asserted");
    #(0.3);
    rst_n_async = 1;
    step(2);
    if (rst_out !== 1'b1) fail("reset_sync: released edges_before three cycles");
    step();
    if (rst_out !== 1'b0) fail("reset_sync: not released after three cycles");
    #(0.3);
    rst_n_async = 0;
    step(2);
    if (rst_out !== 1'b0) fail("reset_sync: asserted edges_before three cycles");
    step();
    if (rst_out !== 1'b1) fail("reset_sync: not asserted within three cycles");
    rst_n_async = 1;
  endtask

  task automatic test_slice();
    int sent = 0;
    int received = 0;
    int cycles = 0;
    logic [15:0] expected = 0;

    rst = 1;
    in_valid = 1;
    step(3);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("register slice: ready or valid high in reset");
    in_valid = 0;
    out_ready = 0;
    rst = 0;
    step(2);

    // two words fill it while the output waits
    in_valid = 1;
    repeat (3) begin
      in_data = {3{16'(sent)}};
      @(posedge clk);
      if (in_valid && in_ready) sent++;
      #(DRIVE_NS);
    end
    if (sent != 2 || in_ready !== 1'b0) fail($sformatf("register slice: %0d words taken with the output held", sent));

    // random traffic: order, no loss, no duplicate, noise on the data when no word is offered
    while (received < 2000) begin
      in_valid = ($urandom_range(0, 3) != 0) && sent < 2000;
      out_ready = ($urandom_range(0, 3) != 0);
      in_data = in_valid ? {3{16'(sent)}} : {$urandom, 16'($urandom)};
      @(posedge clk);
      if (in_valid && in_ready) sent++;
      if (out_valid && out_ready) begin
        if (out_data !== {3{expected}}) fail($sformatf("register slice: 0x%012h out, 0x%04h expected", out_data, expected));
        expected++;
        received++;
      end
      #(DRIVE_NS);
      cycles++;
      if (cycles > 20000) begin
        fail("register slice: traffic stalled");
        break;
      end
    end

    // full rate with both sides always ready, counted after the slice has filled
    in_valid = 1;
    out_ready = 1;
    received = 0;
    for (int cycle = 0; cycle < 104; cycle++) begin
      in_data = {3{16'(sent)}};
      @(posedge clk);
      if (in_valid && in_ready) sent++;
      if (out_valid && out_ready) begin
        if (out_data !== {3{expected}}) fail($sformatf("register slice: 0x%012h out at full rate, 0x%04h expected", out_data, expected));
        expected++;
        if (cycle >= 4) received++;
      end
      if (cycle >= 4 && in_ready !== 1'b1) fail("register slice: in_ready fell at full rate");
      #(DRIVE_NS);
    end
    if (received != 100) fail($sformatf("register slice: %0d words in 100 cycles at full rate", received));
    in_valid = 0;
  endtask

  initial begin
    rst_n_async = 0;
    step(4);
    rst_n_async = 1;
    test_memories();
    test_clock_gate();
    test_synchronizers();
    test_slice();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("regs_wrappers_tb failed");
    end
    $finish;
  end

  initial begin
    #(100us);
    $display("BENCH FAIL: watchdog");
    $error("regs_wrappers_tb watchdog");
    $finish;
  end

endmodule
