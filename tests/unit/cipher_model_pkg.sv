package cipher_model_pkg;

  // reference AES-128 for the cipher benches, built from the field arithmetic rather than the RTL table
  function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] substitute(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    // value^254 is the multiplicative inverse, and 0 maps to 0
    inverse = 8'd1;
    for (int step = 0; step < 254; step++) begin
      inverse = field_multiply(inverse, value);
    end
    result = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
           ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
    return result;
  endfunction

  logic [7:0] table_cache [256];
  bit         table_ready = 1'b0;

  function automatic logic [7:0] sbox(input logic [7:0] value);
    if (!table_ready) begin
      for (int index = 0; index < 256; index++) begin
        table_cache[index] = substitute(8'(index));
      end
      table_ready = 1'b1;
    end
    return table_cache[value];
  endfunction

  typedef logic [127:0] schedule_t [11];

  function automatic schedule_t expand_key(input logic [127:0] key);
    schedule_t schedule;
    logic [7:0] round_constant;
    logic [31:0] words [44];
    logic [31:0] temp;
    for (int index = 0; index < 4; index++) begin
      words[index] = key[127 - 32*index -: 32];
    end
    round_constant = 8'h01;
    for (int index = 4; index < 44; index++) begin
      temp = words[index - 1];
      if (index % 4 == 0) begin
        temp = {sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0]), sbox(temp[31:24])}
             ^ {round_constant, 24'd0};
        round_constant = field_multiply(round_constant, 8'h02);
      end
      words[index] = words[index - 4] ^ temp;
    end
    for (int round = 0; round < 11; round++) begin
      schedule[round] = {words[4*round], words[4*round + 1], words[4*round + 2], words[4*round + 3]};
    end
    return schedule;
  endfunction

  function automatic logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] block);
    schedule_t schedule;
    logic [7:0] state [16];
    logic [7:0] next [16];
    logic [127:0] result;
    schedule = expand_key(key);
    for (int index = 0; index < 16; index++) begin
      state[index] = block[127 - 8*index -: 8] ^ schedule[0][127 - 8*index -: 8];
    end
    for (int round = 1; round <= 10; round++) begin
      for (int index = 0; index < 16; index++) begin
        state[index] = sbox(state[index]);
      end
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          next[4*column + row] = state[4*((column + row) % 4) + row];
        end
      end
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          if (round == 10) begin
            state[4*column + row] = next[4*column + row];
          end else begin
            state[4*column + row] = field_multiply(next[4*column + row], 8'h02)
                                  ^ field_multiply(next[4*column + (row + 1) % 4], 8'h03)
                                  ^ next[4*column + (row + 2) % 4]
                                  ^ next[4*column + (row + 3) % 4];
          end
        end
      end
      for (int index = 0; index < 16; index++) begin
        state[index] = state[index] ^ schedule[round][127 - 8*index -: 8];
      end
    end
    for (int index = 0; index < 16; index++) begin
      result[127 - 8*index -: 8] = state[index];
    end
    return result;
  endfunction

endpackage
