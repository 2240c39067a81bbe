module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // the pin is sampled as data, because the kit's scan flops have no asynchronous reset
  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_async;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign rst = third_stage;

endmodule
