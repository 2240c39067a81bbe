// operands are in polynomial order: bit i is the coefficient of x^i
// the operand, the accumulator and the product are carried unreduced in 159 bits, so the reduction of
// one step is done from registers at the start of the next step, beside the digit's fanout, and never
// at the end of the XOR tree
module gf128_digit_multiplier (
  input  logic [158:0] operand,
  input  logic [31:0]  digit,
  input  logic [158:0] accumulator,
  input  logic         first_digit,
  output logic [158:0] product
);

  // x^128 = x^7 + x^2 + x + 1
  function automatic logic [38:0] fold(input logic [31:0] high);
    return {7'b0, high} ^ {6'b0, high, 1'b0} ^ {5'b0, high, 2'b0} ^ {high, 7'b0};
  endfunction

  logic [127:0] multiplicand;
  logic [127:0] shifted;

  always_comb begin
    multiplicand = operand[127:0] ^ {89'b0, fold({1'b0, operand[158:128]})};

    // accumulator times x^32
    shifted = {accumulator[95:0], 32'b0}
            ^ {89'b0, fold(accumulator[127:96])}
            ^ {57'b0, fold({1'b0, accumulator[158:128]}), 32'b0};

    product = first_digit ? '0 : {31'b0, shifted};
    for (int k = 0; k < 32; k++) begin
      product[k +: 128] = product[k +: 128] ^ (multiplicand & {128{digit[k]}});
    end
  end

endmodule
