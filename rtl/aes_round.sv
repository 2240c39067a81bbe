module aes_round #(
  parameter bit FINAL_ROUND = 1'b0
) (
  input  logic         clk,
  input  logic [127:0] in_block,
  input  logic         skip_mix_columns,
  input  logic [127:0] round_key,
  output logic [127:0] out_block
);

  logic [127:0] substituted;
  logic [127:0] substituted_q;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;

  // stage 1: SubBytes
  for (genvar i = 0; i < 16; i++) begin : g_sbox
    aes_sbox u_sbox (
      .in_byte  (in_block[127 - 8*i -: 8]),
      .out_byte (substituted[127 - 8*i -: 8])
    );
  end

  always_ff @(posedge clk) begin
    substituted_q <= substituted;
  end

  // stage 2: ShiftRows, MixColumns, AddRoundKey
  for (genvar column = 0; column < 4; column++) begin : g_shift_column
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shifted[127 - 8*(4*column + row) -: 8] =
          substituted_q[127 - 8*(4*((column + row) % 4) + row) -: 8];
    end
  end

  aes_mix_columns u_mix_columns (
    .in_state  (shifted),
    .out_state (mixed)
  );

  // only the unit that performs round 10 carries the bypass
  if (FINAL_ROUND) begin : g_final
    assign round_out = skip_mix_columns ? shifted : mixed;
  end else begin : g_middle
    assign round_out = mixed;

    logic unused_skip;
    assign unused_skip = skip_mix_columns;
  end

  always_ff @(posedge clk) begin
    out_block <= round_out ^ round_key;
  end

endmodule
