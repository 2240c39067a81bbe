module block_injector
  import kasai_pkg::*;
#(
  parameter int ROUND_UNITS       = 2,
  parameter int FRAME_QUEUE_DEPTH = 8,
  parameter int KS_FIFO_DEPTH     = 8,
  parameter int J0_FIFO_DEPTH     = 4,
  parameter int FRAME_FIFO_DEPTH  = 8,
  parameter int H_FIFO_DEPTH      = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // frame queue, from the context unit
  input  logic         fq_push,
  input  frame_t       fq_frame,
  output logic         fq_pop,

  // frame builder and GHASH unit
  output logic         fi_push,
  output frame_t       fi_frame,
  input  logic         fi_pop,
  output logic         hq_push,
  output logic [127:0] hq_h,
  input  logic         hq_pop,
  input  logic         ks_pop,
  input  logic         j0_pop,

  // cipher ring
  input  logic         slot_free_next,
  output logic         inject_next,
  output logic [3:0]   inject_next_stream,
  output logic [1:0]   inject_next_an,
  output logic         inject_valid,
  output logic [127:0] inject_block,
  output block_kind_e  inject_kind,
  output logic [3:0]   inject_stream,
  output logic [1:0]   inject_an,
  output logic         inject_bank,
  output logic         bank_request_valid,
  output logic [3:0]   bank_request_stream,
  output logic [1:0]   bank_request_an,
  input  logic         bank_grant,
  input  logic         bank_grant_select,
  output logic [1:0]   bank_busy,
  input  logic         h_exit_valid,
  input  logic [3:0]   h_exit_stream,
  input  logic [1:0]   h_exit_an,
  input  logic [127:0] h_exit_block,

  // key expander
  input  logic         key_write_valid,
  input  logic [3:0]   key_write_stream,
  input  logic [1:0]   key_write_an,
  input  logic [255:0] key_write_word,
  input  logic         install_hold,
  input  logic         h_request_valid,
  output logic         h_request_ready,
  input  logic [3:0]   h_request_stream,
  input  logic [1:0]   h_request_an,
  output logic         h_written
);

  localparam bit BANKED = (ROUND_UNITS != 2);

  // frame queue
  logic   head_valid;
  frame_t head_frame;

  frame_queue #(
    .DEPTH (FRAME_QUEUE_DEPTH)
  ) u_frame_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (fq_push),
    .push_frame (fq_frame),
    .pop        (fq_pop),
    .head_valid (head_valid),
    .head_frame (head_frame)
  );

  // credits for the consumers' FIFOs
  logic [$clog2(KS_FIFO_DEPTH):0]    ks_credit;
  logic [$clog2(J0_FIFO_DEPTH):0]    j0_credit;
  logic [$clog2(FRAME_FIFO_DEPTH):0] fi_credit;
  logic [$clog2(H_FIFO_DEPTH):0]     hq_credit;

  // prepare stage P0: read the key word and H half 0, pop the queue
  logic   p1_valid;
  logic   p1_is_h;
  frame_t p1_frame;
  logic   ready_valid;
  logic   frame_can_start;
  logic   p0_issue;
  logic   p0_take_h;
  logic   p0_take_frame;

  assign frame_can_start = head_valid && fi_credit != '0 && hq_credit != '0;
  // a key write from the expander wins the key memory port; P0 waits one cycle
  assign p0_issue        = !p1_valid && !ready_valid && !key_write_valid
                        && (h_request_valid || frame_can_start);
  assign p0_take_h       = p0_issue && h_request_valid;
  assign p0_take_frame   = p0_issue && !h_request_valid;
  assign fq_pop          = p0_take_frame;
  assign h_request_ready = p0_take_h;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_issue) begin
      p1_is_h <= p0_take_h;
      if (p0_take_h) begin
        p1_frame        <= '0;
        p1_frame.stream <= h_request_stream;
        p1_frame.an     <= h_request_an;
      end else begin
        p1_frame <= head_frame;
      end
    end
  end

  // key memory
  logic         key_ce;
  logic         key_we;
  logic [5:0]   key_addr;
  logic [255:0] key_word;

  assign key_ce   = key_write_valid || p0_issue;
  assign key_we   = key_write_valid;
  assign key_addr = key_write_valid ? {key_write_stream, key_write_an}
                  : p0_take_h       ? {h_request_stream, h_request_an}
                  :                   {head_frame.stream, head_frame.an};

  sram_key_64x256 u_key_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (key_ce),
    .we      (key_we),
    .addr    (key_addr),
    .wdata   (key_write_word),
    .rdata   (key_word)
  );

  // P1: IV and whitening straight from the key word
  logic [127:0] key;
  logic [95:0]  salt;
  logic [31:0]  ssci;
  logic [95:0]  iv;
  logic [95:0]  p1_iv_whitened;
  logic [9:0]   p1_blocks;

  assign key            = key_word[255:128];
  assign salt           = key_word[127:32];
  assign ssci           = key_word[31:0];
  assign iv             = p1_is_h ? 96'd0 : salt ^ {ssci, p1_frame.pn};
  assign p1_iv_whitened = iv ^ key[127:32];
  // ceil((length - 12) / 16) keystream blocks
  assign p1_blocks      = p1_is_h ? 10'd0 : 10'((p1_frame.length + 14'd3) >> 4);

  assign fi_push  = p1_valid && !p1_is_h;
  assign fi_frame = p1_frame;

  // ready and active frames
  logic        ready_is_h;
  logic [3:0]  ready_stream;
  logic [1:0]  ready_an;
  logic [95:0] ready_iv_whitened;
  logic [31:0] ready_key_low;
  logic [9:0]  ready_blocks;

  logic        active_valid;
  logic        active_is_h;
  logic        active_started;
  logic [3:0]  active_stream;
  logic [1:0]  active_an;
  logic        active_bank;
  logic [95:0] active_iv_whitened;
  logic [31:0] active_key_low;
  logic [9:0]  active_remaining;
  logic [9:0]  active_counter;

  logic        candidate_valid;
  logic        active_free;
  logic        activate;
  logic        activate_from_ready;
  logic        final_inject;

  assign candidate_valid     = ready_valid || p1_valid;
  assign bank_request_valid  = BANKED && candidate_valid;
  assign bank_request_stream = ready_valid ? ready_stream : p1_frame.stream;
  assign bank_request_an     = ready_valid ? ready_an : p1_frame.an;
  assign active_free         = !active_valid || final_inject;
  assign activate            = candidate_valid && active_free && (!BANKED || bank_grant);
  assign activate_from_ready = activate && ready_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_valid <= 1'b0;
    end else if (p1_valid && !(activate && !ready_valid)) begin
      ready_valid <= 1'b1;
    end else if (activate_from_ready) begin
      ready_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid && !(activate && !ready_valid)) begin
      ready_is_h        <= p1_is_h;
      ready_stream      <= p1_frame.stream;
      ready_an          <= p1_frame.an;
      ready_iv_whitened <= p1_iv_whitened;
      ready_key_low     <= key[31:0];
      ready_blocks      <= p1_blocks;
    end
  end

  // injection decision, one cycle ahead of the block entering unit 0
  block_kind_e next_kind;
  logic        credit_ok;
  logic        hold_ok;
  logic [31:0] next_counter;

  always_comb begin
    if (active_is_h) begin
      next_kind    = BLOCK_H;
      credit_ok    = 1'b1;
      next_counter = 32'd0;
    end else if (active_remaining != 10'd0) begin
      next_kind    = BLOCK_KEYSTREAM;
      credit_ok    = ks_credit != '0;
      next_counter = {22'd0, active_counter};
    end else begin
      next_kind    = BLOCK_J0;
      credit_ok    = j0_credit != '0;
      next_counter = 32'd1;
    end
  end

  // an install holds back only the start of a frame, never its middle
  assign hold_ok            = active_started || active_is_h || !install_hold;
  assign inject_next        = active_valid && slot_free_next && credit_ok && hold_ok;
  assign final_inject       = inject_next && next_kind != BLOCK_KEYSTREAM;
  assign inject_next_stream = active_stream;
  assign inject_next_an     = active_an;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid   <= 1'b0;
      active_started <= 1'b0;
    end else if (activate) begin
      active_valid   <= 1'b1;
      active_started <= 1'b0;
    end else if (final_inject) begin
      active_valid   <= 1'b0;
      active_started <= 1'b0;
    end else if (inject_next) begin
      active_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      active_bank <= bank_grant_select;
      if (ready_valid) begin
        active_is_h        <= ready_is_h;
        active_stream      <= ready_stream;
        active_an          <= ready_an;
        active_iv_whitened <= ready_iv_whitened;
        active_key_low     <= ready_key_low;
        active_remaining   <= ready_blocks;
      end else begin
        active_is_h        <= p1_is_h;
        active_stream      <= p1_frame.stream;
        active_an          <= p1_frame.an;
        active_iv_whitened <= p1_iv_whitened;
        active_key_low     <= key[31:0];
        active_remaining   <= p1_blocks;
      end
      active_counter <= 10'd2;
    end else if (inject_next && next_kind == BLOCK_KEYSTREAM) begin
      active_remaining <= active_remaining - 10'd1;
      active_counter   <= active_counter + 10'd1;
    end
  end

  // injection register
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= inject_next;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_next) begin
      inject_block  <= {active_iv_whitened, active_key_low ^ next_counter};
      inject_kind   <= next_kind;
      inject_stream <= active_stream;
      inject_an     <= active_an;
      inject_bank   <= active_bank;
    end
  end

  assign bank_busy[0] = (active_valid && active_bank == 1'b0) || (inject_valid && inject_bank == 1'b0);
  assign bank_busy[1] = (active_valid && active_bank == 1'b1) || (inject_valid && inject_bank == 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_credit <= ($clog2(KS_FIFO_DEPTH)+1)'(KS_FIFO_DEPTH);
      j0_credit <= ($clog2(J0_FIFO_DEPTH)+1)'(J0_FIFO_DEPTH);
      fi_credit <= ($clog2(FRAME_FIFO_DEPTH)+1)'(FRAME_FIFO_DEPTH);
      hq_credit <= ($clog2(H_FIFO_DEPTH)+1)'(H_FIFO_DEPTH);
    end else begin
      ks_credit <= ks_credit + ($clog2(KS_FIFO_DEPTH)+1)'(ks_pop)
                 - ($clog2(KS_FIFO_DEPTH)+1)'(inject_next && next_kind == BLOCK_KEYSTREAM);
      j0_credit <= j0_credit + ($clog2(J0_FIFO_DEPTH)+1)'(j0_pop)
                 - ($clog2(J0_FIFO_DEPTH)+1)'(inject_next && next_kind == BLOCK_J0);
      fi_credit <= fi_credit + ($clog2(FRAME_FIFO_DEPTH)+1)'(fi_pop)
                 - ($clog2(FRAME_FIFO_DEPTH)+1)'(p0_take_frame);
      hq_credit <= hq_credit + ($clog2(H_FIFO_DEPTH)+1)'(hq_pop)
                 - ($clog2(H_FIFO_DEPTH)+1)'(p0_take_frame);
    end
  end

  // H memory: the frame reads half 0 in P0 and half 1 in P1, the holding register writes in other cycles
  logic         h_ce;
  logic         h_we;
  logic [6:0]   h_addr;
  logic [63:0]  h_wdata;
  logic [63:0]  h_rdata;
  logic         h_read_half0;
  logic         h_read_half1;
  logic         h_half1_due;
  logic         hq_push_due;

  logic         hold_pending;
  logic         hold_half;
  logic [3:0]   hold_stream;
  logic [1:0]   hold_an;
  logic [127:0] hold_block;
  logic         hold_clk;
  logic         hold_write;

  assign h_read_half0 = p0_take_frame;
  assign h_read_half1 = p1_valid && !p1_is_h;
  assign hold_write   = hold_pending && !h_read_half0 && !h_read_half1;
  assign h_ce         = h_read_half0 || h_read_half1 || hold_write;
  assign h_we         = hold_write && !h_read_half0 && !h_read_half1;
  assign h_addr       = h_read_half0 ? {head_frame.stream, head_frame.an, 1'b0}
                      : h_read_half1 ? {p1_frame.stream, p1_frame.an, 1'b1}
                      :                {hold_stream, hold_an, hold_half};
  assign h_wdata      = hold_half ? hold_block[63:0] : hold_block[127:64];

  sram_h_128x64 u_h_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (h_ce),
    .we      (h_we),
    .addr    (h_addr),
    .wdata   (h_wdata),
    .rdata   (h_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      h_half1_due <= 1'b0;
      hq_push_due <= 1'b0;
    end else begin
      h_half1_due <= h_read_half1;
      hq_push_due <= h_half1_due;
    end
  end

  always_ff @(posedge clk) begin
    if (h_read_half1) begin
      hq_h[127:64] <= h_rdata;
    end
    if (h_half1_due) begin
      hq_h[63:0] <= h_rdata;
    end
  end

  assign hq_push = hq_push_due;

  // H holding register at the ring exit
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (h_exit_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_block  <= h_exit_block;
    hold_stream <= h_exit_stream;
    hold_an     <= h_exit_an;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending <= 1'b0;
      hold_half    <= 1'b0;
      h_written    <= 1'b0;
    end else begin
      h_written <= hold_write && hold_half;
      if (h_exit_valid) begin
        hold_pending <= 1'b1;
        hold_half    <= 1'b0;
      end else if (hold_write) begin
        hold_half <= !hold_half;
        if (hold_half) begin
          hold_pending <= 1'b0;
        end
      end
    end
  end

endmodule
