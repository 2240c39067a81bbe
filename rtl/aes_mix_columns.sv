module aes_mix_columns (
  input  logic [127:0] in_state,
  output logic [127:0] out_state
);

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;

    assign b0 = in_state[127 - 32*column -: 8];
    assign b1 = in_state[119 - 32*column -: 8];
    assign b2 = in_state[111 - 32*column -: 8];
    assign b3 = in_state[103 - 32*column -: 8];

    assign out_state[127 - 32*column -: 8] = times_two(b0 ^ b1) ^ b1 ^ b2 ^ b3;
    assign out_state[119 - 32*column -: 8] = times_two(b1 ^ b2) ^ b2 ^ b3 ^ b0;
    assign out_state[111 - 32*column -: 8] = times_two(b2 ^ b3) ^ b3 ^ b0 ^ b1;
    assign out_state[103 - 32*column -: 8] = times_two(b3 ^ b0) ^ b0 ^ b1 ^ b2;
  end

endmodule
