`timescale 1ns/1ps

module regs_top_tb;

  localparam real CORE_PERIOD_NS = 0.853333;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real RESET_NS = 100.0;
  localparam real DRIVE_NS = 0.2;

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
  logic         tx_tready = 1;
  logic         hsel = 0;
  logic [15:0]  haddr = 0;
  logic [1:0]   htrans = 0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = 0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  int failures = 0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  kasai_msg dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .tx_tvalid(tx_tvalid),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tready(tx_tready),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hrdata(hrdata),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge fabric_clk); while (!hreadyout);
    #(DRIVE_NS);
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    forever begin
      @(posedge fabric_clk);
      if (hreadyout) break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("access to 0x%04h not ended", address));
        break;
      end
    end
    rdata = hrdata;
    error = hresp;
    #(DRIVE_NS);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(1, address, data, unused, error);
    if (error) fail($sformatf("write to 0x%04h ended with ERROR", address));
  endtask

  task automatic check_register(string what, logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic error;
    ahb_access(0, address, 0, data, error);
    if (error) fail($sformatf("%s (0x%04h): ERROR", what, address));
    else if (data !== expected) fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // The core units follow the pin through three synchronizer stages and their own reset register,
  // so their ports change at the fifth core_clk edge after the pin moves.
  localparam int CORE_RESET_EDGES = 5;

  // ports while each reset is held, from the edge at which the units react
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int fabric_reset_edges = 0;
  int desc_ready_rise_edge = 0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > CORE_RESET_EDGES) begin
      if (desc_ready !== 1'b0) fail("desc_ready high in the core reset");
      if (tx_tvalid !== 1'b0) fail("tx_tvalid high in the core reset");
    end
    if (scan_out !== 8'd0) fail("scan_out not tied low");
  end

  // desc_ready may rise only from the fifth edge after the core reset pin rises; the value seen
  // at edge n is the one set by edge n - 1
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_release_edges = 0;
      desc_ready_rise_edge = 0;
    end else begin
      core_release_edges++;
      if (desc_ready === 1'b1 && desc_ready_rise_edge == 0) begin
        desc_ready_rise_edge = core_release_edges - 1;
        if (desc_ready_rise_edge < CORE_RESET_EDGES) begin
          fail($sformatf("desc_ready rose at edge %0d after the core reset pin", desc_ready_rise_edge));
        end
      end
    end
  end

  // every unit's reset register holds the same value in every cycle after its first load
  int core_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 1 && {dut.u_desc_slice_reset_q, dut.u_context_reset_q, dut.u_injector_reset_q, dut.u_ring_reset_q,
         dut.u_expander_reset_q, dut.u_framer_reset_q, dut.u_ghash_reset_q, dut.u_tx_slice_reset_q,
         dut.u_cdc_reset_q} !== {9{dut.u_regs_reset_q}}) begin
      fail("unit reset registers differ");
    end
  end

  always @(posedge fabric_clk) begin
    fabric_reset_edges = fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (fabric_reset_edges > 4 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
      fail("HREADYOUT, HRESP or irq not at their reset values in the fabric reset");
    end
  end

  // descriptors as the context unit sees them: reserved bits 31:18 arrive as zeros
  logic [63:0] expected_descriptors [$];
  int          descriptors_seen = 0;

  always @(posedge core_clk) begin
    if (dut.context_desc_valid === 1'b1 && dut.context_desc_ready === 1'b1) begin
      descriptors_seen++;
      if (expected_descriptors.size() == 0) begin
        fail("descriptor at the context unit that was never sent");
      end else begin
        logic [63:0] expected;
        expected = expected_descriptors.pop_front();
        if (dut.context_desc_data !== {expected[63:32], 14'd0, expected[17:0]}) begin
          fail($sformatf("descriptor 0x%016h reached the context unit as 0x%016h", expected, dut.context_desc_data));
        end
      end
    end
  end

  task automatic send_descriptor(logic [63:0] descriptor);
    @(posedge core_clk);
    #(DRIVE_NS);
    desc_valid = 1;
    desc_data = descriptor;
    expected_descriptors.push_back(descriptor);
    do @(posedge core_clk); while (desc_ready !== 1'b1);
    #(DRIVE_NS);
    desc_valid = 0;
    desc_data = {$urandom, $urandom};
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    #(RESET_NS);
    core_rst_n = 1;
    fabric_rst_n = 1;
    repeat (8) @(posedge fabric_clk);
    #(DRIVE_NS);
    if (desc_ready_rise_edge != CORE_RESET_EDGES) begin
      fail($sformatf("desc_ready rose at edge %0d after the core reset pin, expected %0d", desc_ready_rise_edge,
                     CORE_RESET_EDGES));
    end
    $display("desc_ready rose at core_clk edge %0d after the core reset pin", desc_ready_rise_edge);

    // fabric-side and core-side registers through the top
    check_register("ID", 16'h0000, 32'h4B4D5347);
    check_register("CONFIG", 16'h0004, 32'h0000_1002);
    check_register("STATUS", 16'h0008, 32'h1);
    write_register(16'h0014, 32'h0000_0421);
    check_register("REKEY_ENABLE", 16'h0014, 32'h0000_0421);

    // stream table, packet numbers, SCI and template through the units
    write_register(16'h1000 + 16'h40 * 3 + 16'h00, 32'h0002_2002);
    check_register("CTRL of stream 3", 16'h1000 + 16'h40 * 3, 32'h0002_2002);
    check_register("STATE of stream 3", 16'h1000 + 16'h40 * 3 + 16'h04, 32'h0000_0002);
    write_register(16'h1000 + 16'h40 * 3 + 16'h08, 32'h0000_1000);
    write_register(16'h1000 + 16'h40 * 3 + 16'h0C, 32'h0000_0007);
    check_register("THRESHOLD_LO", 16'h1000 + 16'h40 * 3 + 16'h08, 32'h0000_1000);
    check_register("THRESHOLD_HI", 16'h1000 + 16'h40 * 3 + 16'h0C, 32'h0000_0007);
    write_register(16'h1000 + 16'h40 * 3 + 16'h30, 32'hCAFE_0001);
    write_register(16'h1000 + 16'h40 * 3 + 16'h34, 32'h0000_0002);
    check_register("PN_LO of AN 2", 16'h1000 + 16'h40 * 3 + 16'h30, 32'hCAFE_0001);
    check_register("PN_HI of AN 2", 16'h1000 + 16'h40 * 3 + 16'h34, 32'h0000_0002);
    write_register(16'h1000 + 16'h40 * 3 + 16'h10, 32'h0304_0506);
    write_register(16'h1000 + 16'h40 * 3 + 16'h14, 32'h0001_0203);
    check_register("SCI_LO", 16'h1000 + 16'h40 * 3 + 16'h10, 32'h0304_0506);
    check_register("SCI_HI", 16'h1000 + 16'h40 * 3 + 16'h14, 32'h0001_0203);
    check_register("CTRL of stream 9", 16'h1000 + 16'h40 * 9, 32'h0);
    check_register("SCI_LO right after another stream", 16'h1000 + 16'h40 * 3 + 16'h10, 32'h0304_0506);
    check_register("THRESHOLD_HI of stream 9", 16'h1000 + 16'h40 * 9 + 16'h0C, 32'h0);
    check_register("STATE right after another stream", 16'h1000 + 16'h40 * 3 + 16'h04, 32'h0000_0002);
    for (int w = 0; w < 4; w++) write_register(16'h8000 + 16'h0300 + 16'h20 + 16'(4 * w), 32'h1000_0000 * 32'(w + 1));
    for (int w = 0; w < 4; w++) check_register("template word", 16'h8000 + 16'h0320 + 16'(4 * w), 32'h1000_0000 * 32'(w + 1));

    // descriptors of disabled streams are dropped and counted
    write_register(16'h0028, 32'h0);
    for (int d = 0; d < 4; d++) send_descriptor({32'hA5A5_0000 + 32'(d), 14'h3FFF - 14'(d), 14'(100 + d), 4'(d + 7)});
    repeat (20) @(posedge core_clk);
    #(DRIVE_NS);
    if (descriptors_seen != 4) fail($sformatf("%0d of 4 descriptors reached the context unit", descriptors_seen));
    check_register("DROP_INVALID after four descriptors", 16'h0028, 32'd4);

    // the core reset clears the control state and leaves memories
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    check_register("REKEY_ENABLE after the core reset", 16'h0014, 32'h0);
    check_register("CTRL after the core reset", 16'h1000 + 16'h40 * 3, 32'h0);
    check_register("PN_LO kept by the core reset", 16'h1000 + 16'h40 * 3 + 16'h30, 32'hCAFE_0001);
    check_register("SCI_HI kept by the core reset", 16'h1000 + 16'h40 * 3 + 16'h14, 32'h0001_0203);
    check_register("template kept by the core reset", 16'h8000 + 16'h0320, 32'h1000_0000);

    // an access during the core reset ends with ERROR
    core_rst_n = 0;
    repeat (10) @(posedge fabric_clk);
    #(DRIVE_NS);
    ahb_access(0, 16'h0014, 0, data, error);
    if (!error) fail("read during the core reset without ERROR");
    #(RESET_NS);
    core_rst_n = 1;

    // the fabric reset alone keeps the core registers
    write_register(16'h0014, 32'h0000_00AA);
    fabric_rst_n = 0;
    #(RESET_NS);
    fabric_rst_n = 1;
    repeat (3) @(posedge fabric_clk);
    #(DRIVE_NS);
    check_register("REKEY_ENABLE kept by the fabric reset", 16'h0014, 32'h0000_00AA);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("regs_top_tb failed");
    end
    $finish;
  end

  initial begin
    #(50us);
    $display("BENCH FAIL: watchdog");
    $error("regs_top_tb watchdog");
    $finish;
  end

endmodule
