module ghash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hq_push,
  input  logic [127:0] hq_h,
  output logic         hq_pop,

  input  logic         j0_exit_valid,
  input  logic [127:0] j0_exit_block,
  output logic         j0_pop,
  output logic         j0_arrival,

  input  logic         gh_valid,
  output logic         gh_ready,
  input  logic [127:0] gh_block,
  input  logic         gh_last,

  output logic         icv_valid,
  input  logic         icv_ready,
  output logic [127:0] icv
);

  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] reflected;
    for (int i = 0; i < 128; i++) begin
      reflected[i] = value[127 - i];
    end
    return reflected;
  endfunction

  // H and E(K, J0) queues
  logic         h_head_valid;
  logic [127:0] h_head;
  logic         j0_head_valid;
  logic [127:0] j0_head;

  gated_flop_fifo #(.WIDTH(128), .DEPTH(4)) u_h_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(hq_push),
    .push_data(hq_h),
    .pop(hq_pop),
    .head_valid(h_head_valid),
    .head_data(h_head),
    .count()
  );

  gated_flop_fifo #(.WIDTH(128), .DEPTH(4)) u_j0_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(j0_exit_valid),
    .push_data(j0_exit_block),
    .pop(j0_pop),
    .head_valid(j0_head_valid),
    .head_data(j0_head),
    .count()
  );

  assign j0_arrival = j0_exit_valid;

  // multiplier state
  logic         busy;
  logic [1:0]   step;
  logic         frame_start;
  logic         block_last;
  logic [158:0] operand;
  logic [158:0] accumulator;
  logic [31:0]  digit;
  logic [158:0] product;
  logic         last_step;
  logic         accept;
  logic [158:0] chain;
  logic [127:0] h_head_reflected;
  logic         h_clk;
  logic [127:0] h_register;

  gf128_digit_multiplier u_multiplier (
    .operand(operand),
    .digit(digit),
    .accumulator(accumulator),
    .first_digit(step == 2'd0),
    .product(product)
  );

  // tag register
  // the tag is reduced as it is loaded, because the ICV path into the frame builder has no room for it
  logic         tag_valid;
  logic [127:0] tag;

  // a last block waits until the tag register is free and no other last block is in flight
  assign last_step = busy && (step == 2'd3);
  assign gh_ready = (!busy || last_step)
                 && (!frame_start || h_head_valid)
                 && (!gh_last || (!tag_valid && !(busy && block_last)));
  assign accept = gh_valid && gh_ready;
  assign hq_pop = accept && frame_start;
  assign h_head_reflected = reflect(h_head);

  always_comb begin
    if (frame_start) begin
      chain = '0;
    end else if (last_step) begin
      chain = product;
    end else begin
      chain = accumulator;
    end
  end

  // H of the frame, held in one register
  clock_gate u_h_gate (
    .clk(clk),
    .enable(hq_pop),
    .scan_en(scan_en),
    .gated_clk(h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_register <= h_head_reflected;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 2'd0;
      frame_start <= 1'b1;
      tag_valid <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        step <= 2'd0;
        frame_start <= gh_last;
      end else if (busy) begin
        busy <= !last_step;
        step <= step + 2'd1;
      end
      if (last_step && block_last) begin
        tag_valid <= 1'b1;
      end else if (icv_valid && icv_ready) begin
        tag_valid <= 1'b0;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (accept) begin
      operand <= chain ^ {31'b0, reflect(gh_block)};
      block_last <= gh_last;
      digit <= frame_start ? h_head_reflected[96 +: 32] : h_register[96 +: 32];
    end else if (busy) begin
      case (step)
        2'd0:    digit <= h_register[64 +: 32];
        2'd1:    digit <= h_register[32 +: 32];
        default: digit <= h_register[0 +: 32];
      endcase
    end
    if (busy) begin
      accumulator <= product;
    end
    if (last_step && block_last) begin
      tag <= product[127:0]
           ^ {97'b0, product[158:128]}
           ^ {96'b0, product[158:128], 1'b0}
           ^ {95'b0, product[158:128], 2'b0}
           ^ {90'b0, product[158:128], 7'b0};
    end
  end

  // ICV = GHASH xor E(K, J0)
  assign icv_valid = tag_valid && j0_head_valid;
  assign icv = reflect(tag) ^ j0_head;
  assign j0_pop = icv_valid && icv_ready;

endmodule
