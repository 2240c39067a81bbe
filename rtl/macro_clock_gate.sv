// the clock of one memory port, gated to the cycles that access it (release 1.2)
// the macro's Liberty power is almost all in its clock pin, charged on every edge whether or not the
// memory is accessed; the gate passes an edge only where enable is high, and scan_en passes every edge
module macro_clock_gate (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,   // the gate's enable, due before the edge at the gate's own clock pin
  input  logic access,   // the macro's enable pin: an access in this cycle
  input  logic allowed,  // a cycle in which the clock may pulse with no access
  output logic macro_clk
);

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

`ifndef SYNTHESIS
  // the gate saves power only if the memory's clock pulses in no other cycle; an enable held high keeps the
  // function and is seen here alone, and an access must never find the clock gated off
  // a cycle with an unknown enable or access comes before the reset has acted and is not judged
  always @(posedge macro_clk) begin
    if (scan_en === 1'b0 && !$isunknown({enable, access, allowed})) begin
      assert (access === 1'b1 || allowed === 1'b1)
        else $error("macro_clock_gate: memory clock pulse in a cycle with no access");
    end
  end

  always @(posedge clk) begin
    if (scan_en === 1'b0 && access === 1'b1 && !$isunknown(enable)) begin
      assert (enable === 1'b1)
        else $error("macro_clock_gate: memory access with its clock gated off");
    end
  end
`endif

endmodule
