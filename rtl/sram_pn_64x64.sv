module sram_pn_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // both ports on the one core clock, every write a full word
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(re & ~scan_en),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(we & ~scan_en),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
