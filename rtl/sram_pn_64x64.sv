module sram_pn_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
`ifdef KASAI_GATED_MACROS
  ,
  // release 1.2: the write clock's enable, decided from registers a cycle before, and the cycle in which it may
  // pulse with no write (an exhausted packet number, whose write is dropped by the read data)
  input  logic        write_clock_enable,
  input  logic        write_dropped
`endif
);

`ifdef KASAI_GATED_MACROS
  // each port's clock pulses only in a cycle with an access: the read clock with a read, the write
  // clock with a write or a write that the read data dropped
  logic read_clk;
  logic write_clk;
  logic read_clock_enable;

  assign read_clock_enable = re;

  macro_clock_gate u_read_clock_gate (
    .clk(clk),
    .scan_en(scan_en),
    .enable(read_clock_enable),
    .access(re & ~scan_en),
    .allowed(1'b0),
    .macro_clk(read_clk)
  );

  macro_clock_gate u_write_clock_gate (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_clock_enable),
    .access(we & ~scan_en),
    .allowed(write_dropped),
    .macro_clk(write_clk)
  );

`endif

  // both ports on the one core clock, every write a full word
  fakeregfile_64x64 u_macro (
`ifdef KASAI_GATED_MACROS
    .rclk(read_clk),
`else
    .rclk(clk),
`endif
    .ren_in(re & ~scan_en),
    .raddr_in(raddr),
    .rdata_out(rdata),
`ifdef KASAI_GATED_MACROS
    .wclk(write_clk),
`else
    .wclk(clk),
`endif
    .wen_in(we & ~scan_en),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
