module register_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // output register and skid register
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_take;
  logic             skid_valid_next;

  assign in_take = in_valid & in_ready;
  assign out_take = out_valid & out_ready;

  // the skid register fills when a word arrives while the output register stays full
  assign skid_valid_next = skid_valid ? ~out_take : (in_take & out_valid & ~out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (~out_valid | out_ready) begin
        out_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // data registers carry no reset
  always_ff @(posedge clk) begin
    if (~out_valid | out_ready) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
