// operands are in polynomial order: bit i is the coefficient of x^i
module gf128_digit_multiplier (
  input  logic [127:0] operand,
  input  logic [31:0]  digit,
  input  logic [127:0] accumulator,
  input  logic         first_digit,
  output logic [127:0] product
);

  logic [159:0] wide;
  logic [31:0]  overflow;

  always_comb begin
    wide = first_digit ? '0 : {accumulator, 32'b0};
    for (int k = 0; k < 32; k++) begin
      wide[k +: 128] = wide[k +: 128] ^ (operand & {128{digit[k]}});
    end

    // x^128 = x^7 + x^2 + x + 1, and the overflow is short enough for one pass
    overflow = wide[159:128];
    product = wide[127:0]
            ^ {96'b0, overflow}
            ^ {95'b0, overflow, 1'b0}
            ^ {94'b0, overflow, 2'b0}
            ^ {89'b0, overflow, 7'b0};
  end

endmodule
