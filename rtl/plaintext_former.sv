module plaintext_former (
  input  logic         clk,
  input  logic         rst,

  input  logic         frame_valid,
  input  logic [3:0]   frame_stream,
  input  logic [1:0]   frame_an,
  input  logic [31:0]  frame_pn,
  input  logic [13:0]  frame_length,
  input  logic [31:0]  frame_seed,
  input  logic         frame_prbs,
  input  logic [7:0]   frame_header_length,
  input  logic [63:0]  frame_sci,
  output logic         frame_take,

  input  logic         template_read_allowed,
  output logic         template_read,
  output logic [7:0]   template_address,
  input  logic [127:0] template_data,

  input  logic [2:0]   queue_count,
  output logic         block_push,
  output logic [1:0]   block_kind,
  output logic [127:0] block_data,
  output logic         block_last,
  output logic [18:0]  block_side
);

  localparam logic [1:0] KIND_AAD0 = 2'd0;
  localparam logic [1:0] KIND_AAD1 = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_LENGTH = 2'd3;
  localparam int QUEUE_DEPTH = 4;

  function automatic logic [15:0] bytes_below(input logic [4:0] limit);
    logic [15:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[b] = (5'(b) < limit);
    end
    return mask;
  endfunction

  // cycles that the first beat waits after its ring blocks and first ciphertext block are in;
  // derived for the first-beat rule in the frame builder's section of the specification
  function automatic logic [3:0] first_beat_wait(input logic [9:0] blocks, input logic icv_in_head);
    logic [3:0] cycles;
    cycles = 4'd0;
    if (icv_in_head) begin
      case (blocks)
        10'd1:   cycles = 4'd8;
        10'd2:   cycles = 4'd6;
        10'd3:   cycles = 4'd4;
        10'd4:   cycles = 4'd2;
        10'd5:   cycles = 4'd6;
        10'd6:   cycles = 4'd4;
        10'd7:   cycles = 4'd2;
        10'd9:   cycles = 4'd2;
        default: cycles = 4'd0;
      endcase
    end else if (blocks == 10'd1) begin
      cycles = 4'd2;
    end
    return cycles;
  endfunction

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_ISSUE
  } state_e;

  state_e state;

  // frame fields
  logic [3:0]  stream;
  logic [1:0]  an;
  logic [31:0] pn;
  logic [13:0] length;
  logic [7:0]  header_length;
  logic [63:0] sci;
  logic [31:0] seed;
  logic        prbs;

  // sizes of the frame
  logic [13:0] secure_length;
  logic [9:0]  block_count;
  logic [4:0]  last_block_bytes;
  logic [7:0]  template_bytes;
  logic [3:0]  last_template_block;
  logic [7:0]  short_length;
  logic [3:0]  wait_cycles;

  logic [13:0] secure_length_next;
  logic [9:0]  block_count_next;
  logic [4:0]  last_block_bytes_next;
  logic [7:0]  template_bytes_next;

  always_comb begin
    secure_length_next = length - 14'd12;
    block_count_next = 10'((15'(secure_length_next) + 15'd15) >> 4);
    last_block_bytes_next = (secure_length_next[3:0] == 4'd0) ? 5'd16 : {1'b0, secure_length_next[3:0]};
    template_bytes_next = header_length - 8'd12;
  end

  // issue state
  logic [1:0]  issue_kind;
  logic [9:0]  block_index;
  logic        issue;
  logic        issue_read;
  logic        issue_shift;
  logic        issue_step;
  logic        issue_last;
  logic [15:0] issue_template_mask;
  logic [15:0] issue_keep_mask;
  logic [2:0]  in_flight;
  logic        is_data;

  // stage registers
  logic        stage1_valid, stage2_valid, stage3_valid;
  logic [1:0]  stage1_kind, stage2_kind, stage3_kind;
  logic        stage1_read;
  logic        stage1_shift, stage2_shift;
  logic        stage1_step, stage2_step;
  logic        stage1_last, stage2_last, stage3_last;
  logic [15:0] stage1_template_mask, stage2_template_mask, stage3_template_mask;
  logic [15:0] stage1_keep_mask, stage2_keep_mask, stage3_keep_mask;
  logic [3:0]  stage1_offset, stage2_offset, stage3_offset;
  logic [13:0] stage1_secure_length, stage2_secure_length, stage3_secure_length;

  assign is_data = (issue_kind == KIND_DATA);
  assign issue_read = (issue_kind == KIND_AAD0)
                   || (is_data && (block_index <= 10'(last_template_block)) && (block_index < 10'd15));
  assign issue_shift = (issue_kind == KIND_AAD0) || (is_data && (block_index <= 10'(last_template_block)));
  assign issue_step = is_data && (block_index >= 10'(template_bytes[7:4]));
  assign issue_last = is_data && (block_index == block_count - 10'd1);
  assign in_flight = 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid);
  assign issue = (state == STATE_ISSUE)
              && ((queue_count + in_flight) < 3'(QUEUE_DEPTH))
              && (!issue_read || template_read_allowed);

  always_comb begin
    if (block_index < 10'(template_bytes[7:4])) begin
      issue_template_mask = 16'hFFFF;
    end else if (block_index == 10'(template_bytes[7:4])) begin
      issue_template_mask = bytes_below({1'b0, template_bytes[3:0]});
    end else begin
      issue_template_mask = 16'h0000;
    end
    issue_keep_mask = issue_last ? bytes_below(last_block_bytes) : 16'hFFFF;
  end

  assign frame_take = (state == STATE_IDLE) && frame_valid;
  assign template_read = issue && issue_read;
  assign template_address = {stream, (issue_kind == KIND_AAD0) ? 4'd0 : 4'(block_index + 10'd1)};

  // frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      issue_kind <= KIND_AAD0;
      block_index <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_valid) begin
            state <= STATE_PREPARE;
          end
        end
        STATE_PREPARE: begin
          state <= STATE_ISSUE;
          issue_kind <= KIND_AAD0;
          block_index <= '0;
        end
        default: begin
          if (issue) begin
            case (issue_kind)
              KIND_AAD0: issue_kind <= KIND_AAD1;
              KIND_AAD1: issue_kind <= KIND_DATA;
              KIND_DATA: begin
                block_index <= block_index + 10'd1;
                if (issue_last) begin
                  issue_kind <= KIND_LENGTH;
                end
              end
              default: state <= STATE_IDLE;
            endcase
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      stream <= frame_stream;
      an <= frame_an;
      pn <= frame_pn;
      length <= frame_length;
      header_length <= frame_header_length;
      sci <= frame_sci;
      seed <= frame_seed;
      prbs <= frame_prbs;
    end
    if (state == STATE_PREPARE) begin
      secure_length <= secure_length_next;
      block_count <= block_count_next;
      last_block_bytes <= last_block_bytes_next;
      template_bytes <= template_bytes_next;
      last_template_block <= 4'((template_bytes_next - 8'd1) >> 4);
      short_length <= (secure_length_next < 14'd48) ? secure_length_next[7:0] : 8'd0;
      wait_cycles <= first_beat_wait(block_count_next, last_block_bytes_next < 5'd4);
    end
  end

  // payload
  logic [127:0] payload_block;

  payload_generator u_payload (
    .clk(clk),
    .start(state == STATE_PREPARE),
    .prbs(prbs),
    .seed(seed),
    .step(issue && issue_step),
    .block(payload_block)
  );

  // stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= issue_kind;
    stage1_read <= issue_read;
    stage1_shift <= issue && issue_shift;
    stage1_step <= issue && issue_step;
    stage1_last <= issue_last;
    stage1_template_mask <= issue_template_mask;
    stage1_keep_mask <= issue_keep_mask;
    stage1_offset <= template_bytes[3:0];
    stage1_secure_length <= secure_length;

    stage2_kind <= stage1_kind;
    stage2_shift <= stage1_shift;
    stage2_step <= stage1_step;
    stage2_last <= stage1_last;
    stage2_template_mask <= stage1_template_mask;
    stage2_keep_mask <= stage1_keep_mask;
    stage2_offset <= stage1_offset;
    stage2_secure_length <= stage1_secure_length;

    stage3_kind <= stage2_kind;
    stage3_last <= stage2_last;
    stage3_template_mask <= stage2_template_mask;
    stage3_keep_mask <= stage2_keep_mask;
    stage3_offset <= stage2_offset;
    stage3_secure_length <= stage2_secure_length;
  end

  // template lines: registered straight after the memory, then a window of two lines
  logic [127:0] template_line;
  logic [127:0] template_current;
  logic [31:0]  template_previous;

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_read) begin
      template_line <= template_data;
    end
    if (stage2_valid && stage2_shift) begin
      template_previous <= template_current[31:0];
      template_current <= template_line;
    end
  end

  // payload alignment to the secure data, a rotation split over two stages
  logic [127:0] payload_rotated_words;
  logic [127:0] payload_current;
  logic [127:0] payload_previous;

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_step) begin
      payload_rotated_words <= 128'({payload_block, payload_block} >> (32 * stage1_offset[3:2]));
    end
    if (stage2_valid && stage2_step) begin
      payload_previous <= payload_current;
      payload_current <= 128'({payload_rotated_words, payload_rotated_words} >> (8 * stage2_offset[1:0]));
    end
  end

  // block forming
  logic [127:0] template_window;
  logic [127:0] data_block;

  assign template_window = {template_previous, template_current[127:32]};

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (stage3_template_mask[b]) begin
        data_block[127 - 8 * b -: 8] = template_window[127 - 8 * b -: 8];
      end else if (4'(b) < stage3_offset) begin
        data_block[127 - 8 * b -: 8] = payload_previous[127 - 8 * b -: 8];
      end else begin
        data_block[127 - 8 * b -: 8] = payload_current[127 - 8 * b -: 8];
      end
    end
  end

  assign block_push = stage3_valid;
  assign block_kind = stage3_kind;
  assign block_last = stage3_last;

  always_comb begin
    case (stage3_kind)
      KIND_AAD0: begin
        block_data = {template_current[127:32], 8'h88, 8'hE5, 6'b001011, an, short_length};
        block_side = {block_count, last_block_bytes, wait_cycles};
      end
      KIND_AAD1: begin
        block_data = {pn, sci, 32'h0};
        block_side = '0;
      end
      KIND_DATA: begin
        block_data = data_block;
        block_side = {3'b0, stage3_keep_mask};
      end
      default: begin
        block_data = {64'd224, 47'd0, stage3_secure_length, 3'b000};
        block_side = '0;
      end
    endcase
  end

endmodule
