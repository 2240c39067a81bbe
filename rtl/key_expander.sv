module key_expander (
  input  logic         clk,
  input  logic         rst,

  // context unit
  input  logic         install_go_valid,
  output logic         install_go_ready,
  input  logic [3:0]   install_go_stream,
  input  logic [1:0]   install_go_an,
  input  logic [255:0] install_go_key_word,
  output logic         install_done_valid,
  output logic [3:0]   install_done_stream,
  output logic [1:0]   install_done_an,

  // block injector
  output logic         key_write_valid,
  output logic [3:0]   key_write_stream,
  output logic [1:0]   key_write_an,
  output logic [255:0] key_write_word,
  output logic         install_hold,
  output logic         h_request_valid,
  input  logic         h_request_ready,
  output logic [3:0]   h_request_stream,
  output logic [1:0]   h_request_an,
  input  logic         h_written,

  // cipher ring
  output logic         rk_write_valid,
  input  logic         rk_write_ready,
  output logic [3:0]   rk_write_stream,
  output logic [1:0]   rk_write_an,
  output logic [3:0]   rk_write_round,
  output logic [127:0] rk_write_key,
  output logic         bank_clear_valid,
  output logic [3:0]   bank_clear_stream,
  output logic [1:0]   bank_clear_an
);

  typedef enum logic [2:0] {
    IDLE,
    SUBSTITUTE,
    EXPAND,
    WRITE,
    CLEAR,
    REQUEST,
    WAIT_H
  } state_e;

  state_e       state;
  logic [3:0]   stream;
  logic [1:0]   an;
  logic [3:0]   round;
  logic [127:0] round_key;
  logic [31:0]  substituted;
  logic [31:0]  substituted_q;
  logic [7:0]   round_constant;
  logic [31:0]  temp;
  logic [31:0]  word0;
  logic [31:0]  word1;
  logic [31:0]  word2;
  logic [31:0]  word3;

  // the key word goes into the key memory in the cycle the install is taken
  assign install_go_ready = state == IDLE;
  assign key_write_valid  = install_go_valid && state == IDLE;
  assign key_write_stream = install_go_stream;
  assign key_write_an     = install_go_an;
  assign key_write_word   = install_go_key_word;

  // SubWord(RotWord(w3)) of the previous round key
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    aes_sbox u_sbox (
      .in_byte  (round_key[31 - 8*((i + 1) % 4) -: 8]),
      .out_byte (substituted[31 - 8*i -: 8])
    );
  end

  always_comb begin
    case (round)
      4'd1:    round_constant = 8'h01;
      4'd2:    round_constant = 8'h02;
      4'd3:    round_constant = 8'h04;
      4'd4:    round_constant = 8'h08;
      4'd5:    round_constant = 8'h10;
      4'd6:    round_constant = 8'h20;
      4'd7:    round_constant = 8'h40;
      4'd8:    round_constant = 8'h80;
      4'd9:    round_constant = 8'h1b;
      4'd10:   round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  assign temp  = substituted_q;
  assign word0 = round_key[127:96] ^ temp;
  assign word1 = round_key[95:64] ^ word0;
  assign word2 = round_key[63:32] ^ word1;
  assign word3 = round_key[31:0] ^ word2;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      install_hold       <= 1'b0;
      install_done_valid <= 1'b0;
    end else begin
      install_done_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (install_go_valid) begin
            state        <= SUBSTITUTE;
            install_hold <= 1'b1;
          end
        end
        SUBSTITUTE: begin
          state <= EXPAND;
        end
        EXPAND: begin
          state <= WRITE;
        end
        WRITE: begin
          if (rk_write_ready) begin
            state <= (round == 4'd10) ? CLEAR : SUBSTITUTE;
          end
        end
        CLEAR: begin
          state        <= REQUEST;
          install_hold <= 1'b0;
        end
        REQUEST: begin
          if (h_request_ready) begin
            state <= WAIT_H;
          end
        end
        WAIT_H: begin
          if (h_written) begin
            state              <= IDLE;
            install_done_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && install_go_valid) begin
      stream    <= install_go_stream;
      an        <= install_go_an;
      round     <= 4'd1;
      round_key <= install_go_key_word[255:128];
    end
    if (state == SUBSTITUTE) begin
      substituted_q <= substituted ^ {round_constant, 24'd0};
    end
    if (state == EXPAND) begin
      round_key <= {word0, word1, word2, word3};
    end
    if (state == WRITE && rk_write_ready) begin
      round <= round + 4'd1;
    end
  end

  assign rk_write_valid      = state == WRITE;
  assign rk_write_stream     = stream;
  assign rk_write_an         = an;
  assign rk_write_round      = round;
  assign rk_write_key        = round_key;
  assign bank_clear_valid    = state == CLEAR;
  assign bank_clear_stream   = stream;
  assign bank_clear_an       = an;
  assign h_request_valid     = state == REQUEST;
  assign h_request_stream    = stream;
  assign h_request_an        = an;
  assign install_done_stream = stream;
  assign install_done_an     = an;

endmodule
