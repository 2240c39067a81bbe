module payload_generator (
  input  logic         clk,

  input  logic         start,
  input  logic         prbs,
  input  logic [31:0]  seed,
  input  logic         step,

  output logic [127:0] block
);

  logic        prbs_mode;
  logic [31:0] state;

  // PRBS-31, x^31 + x^28 + 1: extended[0] is the oldest state bit, extended[31 + t] the bit emitted at step t
  function automatic logic [158:0] prbs_extend(input logic [30:0] register);
    logic [158:0] extended;
    for (int i = 0; i < 31; i++) begin
      extended[i] = register[30 - i];
    end
    for (int i = 31; i < 159; i++) begin
      extended[i] = extended[i - 31] ^ extended[i - 28];
    end
    return extended;
  endfunction

  logic [158:0] prbs_sequence;
  logic [127:0] prbs_block;
  logic [30:0]  prbs_next;
  logic [127:0] counting_block;

  always_comb begin
    prbs_sequence = prbs_extend(state[30:0]);
    for (int t = 0; t < 128; t++) begin
      prbs_block[127 - t] = prbs_sequence[31 + t];
    end
    for (int k = 0; k < 31; k++) begin
      prbs_next[k] = prbs_sequence[158 - k];
    end
    counting_block = {state, state + 32'd1, state + 32'd2, state + 32'd3};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prbs_mode <= prbs;
      if (!prbs) begin
        state <= seed;
      end else if (seed[30:0] == '0) begin
        state <= {1'b0, {31{1'b1}}};
      end else begin
        state <= {1'b0, seed[30:0]};
      end
    end else if (step) begin
      block <= prbs_mode ? prbs_block : counting_block;
      state <= prbs_mode ? {1'b0, prbs_next} : state + 32'd4;
    end
  end

endmodule
