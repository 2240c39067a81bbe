module sram_h_128x64 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [6:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(ce & ~scan_en),
    .we_in(we & ~scan_en),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
