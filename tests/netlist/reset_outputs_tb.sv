`timescale 1ns/1ps
module reset_outputs_tb;
  localparam real CORE_HALF = 0.426667;
  localparam real FABRIC_HALF = 1.25;
  localparam real RESET_NS = 100.0;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  wire desc_ready;
  wire tx_tvalid;
  wire [127:0] tx_tdata;
  wire [15:0] tx_tkeep;
  wire tx_tlast;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [7:0] scan_out;
  int unknown = 0;
  int samples = 0;

  kasai_msg dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .desc_valid(1'b0),
    .desc_data(64'd0),
    .desc_ready(desc_ready),
    .tx_tvalid(tx_tvalid),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // both resets at the minimum length, released together
  initial begin
    #(RESET_NS);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
  end

  initial begin
    wait (core_rst_n && fabric_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      samples++;
      if ($isunknown({desc_ready, tx_tvalid, tx_tlast, tx_tkeep, ahb_hreadyout, ahb_hresp, irq})) begin
        unknown++;
        if (unknown <= 10)
          $display("%t unknown control output: desc_ready %b tx_tvalid %b tx_tlast %b tx_tkeep %h ahb_hreadyout %b ahb_hresp %b irq %b",
            $time, desc_ready, tx_tvalid, tx_tlast, tx_tkeep, ahb_hreadyout, ahb_hresp, irq);
      end
    end
    $display("reset outputs: %0d samples after reset, %0d with an unknown control output", samples, unknown);
    if (unknown != 0) $fatal(1, "control outputs unknown after reset");
    $display("reset outputs: PASS");
    $finish;
  end
endmodule
