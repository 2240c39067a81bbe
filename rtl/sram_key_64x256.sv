module sram_key_64x256 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [5:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata
);

`ifdef KASAI_GATED_MACROS
  // release 1.2: the macro's clock pulses only in a cycle with an access
  logic macro_clk;
  logic clock_enable;

  assign clock_enable = ce;

  macro_clock_gate u_clock_gate (
    .clk(clk),
    .scan_en(scan_en),
    .enable(clock_enable),
    .access(ce & ~scan_en),
    .allowed(1'b0),
    .macro_clk(macro_clk)
  );

`endif
  fakeram7_64x256 u_macro (
`ifdef KASAI_GATED_MACROS
    .clk(macro_clk),
`else
    .clk(clk),
`endif
    .ce_in(ce & ~scan_en),
    .we_in(we & ~scan_en),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
