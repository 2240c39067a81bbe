module sync_cell (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // first_stage may go metastable: it feeds second_stage only and never ends a scan chain
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
