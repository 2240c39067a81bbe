module cipher_group_tb;
  import kasai_pkg::*;
  import cipher_model_pkg::*;

  parameter int ROUND_UNITS = 2;

  localparam int KS_DEPTH    = 8;
  localparam int J0_DEPTH    = 4;
  localparam int FRAME_DEPTH = 8;
  localparam int H_DEPTH     = 4;
  localparam int QUEUE_DEPTH = 8;

  // "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega, Appendix B, Test Case 3
  localparam logic [127:0] GCM_KEY = 128'hfeffe9928665731c6d6a8f9467308308;
  localparam logic [95:0]  GCM_IV  = 96'hcafebabefacedbaddecaf888;
  localparam logic [127:0] GCM_H   = 128'hb83b533708bf535d0aa6e52980d53b78;
  localparam logic [127:0] GCM_EY0 = 128'h3247184b3c4f69a44dbcd22887bbb418;
  localparam logic [127:0] GCM_EY1 = 128'h9bb22ce7d9f372c1ee2b28722b25f206;
  localparam logic [127:0] GCM_EY2 = 128'h650d887c3936533a1b8d4e1ea39d2b5c;
  localparam logic [127:0] GCM_EY3 = 128'h3de91827c10e9a4f5240647ee5221f20;
  localparam logic [127:0] GCM_EY4 = 128'haac9e6ccc0074ac0873b9ba85d908bd0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // context side
  logic         fq_push = 1'b0;
  frame_t       fq_frame;
  logic         fq_pop;
  logic         install_go_valid = 1'b0;
  logic         install_go_ready;
  logic [3:0]   install_go_stream = '0;
  logic [1:0]   install_go_an = '0;
  logic [255:0] install_go_key_word = '0;
  logic         install_done_valid;
  logic [3:0]   install_done_stream;
  logic [1:0]   install_done_an;

  // consumer side
  logic         fi_push;
  frame_t       fi_frame;
  logic         fi_pop = 1'b0;
  logic         hq_push;
  logic [127:0] hq_h;
  logic         hq_pop = 1'b0;
  logic         ks_pop = 1'b0;
  logic         j0_pop = 1'b0;
  logic         ks_exit_valid;
  logic [127:0] ks_exit_block;
  logic         j0_exit_valid;
  logic [3:0]   j0_exit_stream;
  logic [1:0]   j0_exit_an;
  logic [127:0] j0_exit_block;

  // group internals
  logic         slot_free_next;
  logic         inject_next;
  logic [3:0]   inject_next_stream;
  logic [1:0]   inject_next_an;
  logic         inject_valid;
  logic [127:0] inject_block;
  block_kind_e  inject_kind;
  logic [3:0]   inject_stream;
  logic [1:0]   inject_an;
  logic         inject_bank;
  logic         bank_request_valid;
  logic [3:0]   bank_request_stream;
  logic [1:0]   bank_request_an;
  logic         bank_grant;
  logic         bank_grant_select;
  logic [1:0]   bank_busy;
  logic         bank_clear_valid;
  logic [3:0]   bank_clear_stream;
  logic [1:0]   bank_clear_an;
  logic         h_exit_valid;
  logic [3:0]   h_exit_stream;
  logic [1:0]   h_exit_an;
  logic [127:0] h_exit_block;
  logic         key_write_valid;
  logic [3:0]   key_write_stream;
  logic [1:0]   key_write_an;
  logic [255:0] key_write_word;
  logic         install_hold;
  logic         h_request_valid;
  logic         h_request_ready;
  logic [3:0]   h_request_stream;
  logic [1:0]   h_request_an;
  logic         h_written;
  logic         rk_write_valid;
  logic         rk_write_ready;
  logic [3:0]   rk_write_stream;
  logic [1:0]   rk_write_an;
  logic [3:0]   rk_write_round;
  logic [127:0] rk_write_key;

  block_injector #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_injector (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .fq_push             (fq_push),
    .fq_frame            (fq_frame),
    .fq_pop              (fq_pop),
    .fi_push             (fi_push),
    .fi_frame            (fi_frame),
    .fi_pop              (fi_pop),
    .hq_push             (hq_push),
    .hq_h                (hq_h),
    .hq_pop              (hq_pop),
    .ks_pop              (ks_pop),
    .j0_pop              (j0_pop),
    .slot_free_next      (slot_free_next),
    .inject_next         (inject_next),
    .inject_next_stream  (inject_next_stream),
    .inject_next_an      (inject_next_an),
    .inject_valid        (inject_valid),
    .inject_block        (inject_block),
    .inject_kind         (inject_kind),
    .inject_stream       (inject_stream),
    .inject_an           (inject_an),
    .inject_bank         (inject_bank),
    .bank_request_valid  (bank_request_valid),
    .bank_request_stream (bank_request_stream),
    .bank_request_an     (bank_request_an),
    .bank_grant          (bank_grant),
    .bank_grant_select   (bank_grant_select),
    .bank_busy           (bank_busy),
    .h_exit_valid        (h_exit_valid),
    .h_exit_stream       (h_exit_stream),
    .h_exit_an           (h_exit_an),
    .h_exit_block        (h_exit_block),
    .key_write_valid     (key_write_valid),
    .key_write_stream    (key_write_stream),
    .key_write_an        (key_write_an),
    .key_write_word      (key_write_word),
    .install_hold        (install_hold),
    .h_request_valid     (h_request_valid),
    .h_request_ready     (h_request_ready),
    .h_request_stream    (h_request_stream),
    .h_request_an        (h_request_an),
    .h_written           (h_written)
  );

  cipher_ring #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_ring (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .slot_free_next      (slot_free_next),
    .inject_next         (inject_next),
    .inject_next_stream  (inject_next_stream),
    .inject_next_an      (inject_next_an),
    .inject_valid        (inject_valid),
    .inject_block        (inject_block),
    .inject_kind         (inject_kind),
    .inject_stream       (inject_stream),
    .inject_an           (inject_an),
    .inject_bank         (inject_bank),
    .bank_request_valid  (bank_request_valid),
    .bank_request_stream (bank_request_stream),
    .bank_request_an     (bank_request_an),
    .bank_grant          (bank_grant),
    .bank_grant_select   (bank_grant_select),
    .bank_busy           (bank_busy),
    .bank_clear_valid    (bank_clear_valid),
    .bank_clear_stream   (bank_clear_stream),
    .bank_clear_an       (bank_clear_an),
    .rk_write_valid      (rk_write_valid),
    .rk_write_ready      (rk_write_ready),
    .rk_write_stream     (rk_write_stream),
    .rk_write_an         (rk_write_an),
    .rk_write_round      (rk_write_round),
    .rk_write_key        (rk_write_key),
    .ks_exit_valid       (ks_exit_valid),
    .ks_exit_block       (ks_exit_block),
    .j0_exit_valid       (j0_exit_valid),
    .j0_exit_stream      (j0_exit_stream),
    .j0_exit_an          (j0_exit_an),
    .j0_exit_block       (j0_exit_block),
    .h_exit_valid        (h_exit_valid),
    .h_exit_stream       (h_exit_stream),
    .h_exit_an           (h_exit_an),
    .h_exit_block        (h_exit_block)
  );

  key_expander u_expander (
    .clk                 (clk),
    .rst                 (rst),
    .install_go_valid    (install_go_valid),
    .install_go_ready    (install_go_ready),
    .install_go_stream   (install_go_stream),
    .install_go_an       (install_go_an),
    .install_go_key_word (install_go_key_word),
    .install_done_valid  (install_done_valid),
    .install_done_stream (install_done_stream),
    .install_done_an     (install_done_an),
    .key_write_valid     (key_write_valid),
    .key_write_stream    (key_write_stream),
    .key_write_an        (key_write_an),
    .key_write_word      (key_write_word),
    .install_hold        (install_hold),
    .h_request_valid     (h_request_valid),
    .h_request_ready     (h_request_ready),
    .h_request_stream    (h_request_stream),
    .h_request_an        (h_request_an),
    .h_written           (h_written),
    .rk_write_valid      (rk_write_valid),
    .rk_write_ready      (rk_write_ready),
    .rk_write_stream     (rk_write_stream),
    .rk_write_an         (rk_write_an),
    .rk_write_round      (rk_write_round),
    .rk_write_key        (rk_write_key),
    .bank_clear_valid    (bank_clear_valid),
    .bank_clear_stream   (bank_clear_stream),
    .bank_clear_an       (bank_clear_an)
  );

  // installed associations
  logic [255:0] key_word_of [16][4];
  bit           installed   [16][4];
  int           in_use      [16][2];
  int           install_count = 0;

  function automatic logic [95:0] iv_of(input frame_t frame);
    logic [255:0] word;
    word = key_word_of[frame.stream][frame.an];
    return word[127:32] ^ {word[31:0], frame.pn};
  endfunction

  function automatic logic [127:0] key_of(input frame_t frame);
    logic [255:0] word;
    word = key_word_of[frame.stream][frame.an];
    return word[255:128];
  endfunction

  // expected results, in frame order
  frame_t       pushed [$];
  logic [127:0] expected_ks [$];
  logic [127:0] expected_j0 [$];
  frame_t       expected_j0_frame [$];
  logic [127:0] expected_h [$];
  logic [127:0] expected_install_h [$];
  int           ks_left_in_frame [$];

  // consumer FIFOs
  logic [127:0] ks_fifo [$];
  logic [127:0] j0_fifo [$];
  frame_t       frame_fifo [$];
  logic [127:0] h_fifo [$];
  int           pop_percent = 50;
  int           queue_credit = QUEUE_DEPTH;

  int frames_checked = 0;
  int ks_checked = 0;
  int installs_checked = 0;
  bit inside_frame = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      fi_pop <= 1'b0;
      hq_pop <= 1'b0;
      ks_pop <= 1'b0;
      j0_pop <= 1'b0;
    end else begin
      // frame order and H
      if (fi_push) begin
        if (pushed.size() == 0 || fi_frame !== pushed[0]) begin
          $error("frame FIFO push out of order");
          errors++;
        end else begin
          void'(pushed.pop_front());
        end
        if (frame_fifo.size() == FRAME_DEPTH) begin
          $error("frame FIFO overrun");
          errors++;
        end
        frame_fifo.push_back(fi_frame);
        expected_h.push_back(encrypt(key_of(fi_frame), 128'd0));
        for (int block = 1; block <= (fi_frame.length + 3) / 16; block++) begin
          expected_ks.push_back(encrypt(key_of(fi_frame), {iv_of(fi_frame), 32'(block + 1)}));
        end
        ks_left_in_frame.push_back((fi_frame.length + 3) / 16);
        expected_j0.push_back(encrypt(key_of(fi_frame), {iv_of(fi_frame), 32'd1}));
        expected_j0_frame.push_back(fi_frame);
      end
      if (hq_push) begin
        if (expected_h.size() == 0 || hq_h !== expected_h[0]) begin
          $error("H of a frame: got %h", hq_h);
          errors++;
        end
        void'(expected_h.pop_front());
        if (h_fifo.size() == H_DEPTH) begin
          $error("H FIFO overrun");
          errors++;
        end
        h_fifo.push_back(hq_h);
      end

      // ring exits
      if (ks_exit_valid) begin
        if (expected_ks.size() == 0 || ks_exit_block !== expected_ks[0]) begin
          $error("keystream block %0d: got %h, expected %h", ks_checked, ks_exit_block,
                 expected_ks.size() ? expected_ks[0] : 128'hx);
          errors++;
        end
        void'(expected_ks.pop_front());
        ks_checked++;
        inside_frame = 1'b1;
        if (ks_fifo.size() == KS_DEPTH) begin
          $error("keystream FIFO overrun");
          errors++;
        end
        ks_fifo.push_back(ks_exit_block);
        ks_left_in_frame[0]--;
      end
      if (j0_exit_valid) begin
        if (expected_j0.size() == 0 || j0_exit_block !== expected_j0[0]
            || j0_exit_stream !== expected_j0_frame[0].stream || j0_exit_an !== expected_j0_frame[0].an) begin
          $error("J0 block of frame %0d: got %h", frames_checked, j0_exit_block);
          errors++;
        end else begin
          in_use[j0_exit_stream][j0_exit_an[0]]--;
        end
        if (ks_left_in_frame.size() == 0 || ks_left_in_frame[0] != 0) begin
          $error("J0 block left before the frame's keystream");
          errors++;
        end
        void'(ks_left_in_frame.pop_front());
        void'(expected_j0.pop_front());
        void'(expected_j0_frame.pop_front());
        frames_checked++;
        inside_frame = 1'b0;
        if (j0_fifo.size() == J0_DEPTH) begin
          $error("J0 FIFO overrun");
          errors++;
        end
        j0_fifo.push_back(j0_exit_block);
      end
      if (h_exit_valid) begin
        if (inside_frame) begin
          $error("H block left the ring inside a frame");
          errors++;
        end
        if (expected_install_h.size() == 0 || h_exit_block !== expected_install_h[0]) begin
          $error("install H: got %h", h_exit_block);
          errors++;
        end
        void'(expected_install_h.pop_front());
        installs_checked++;
      end
      if (inject_valid && u_ring.last_s2_recirculates) begin
        $error("injection met a recirculating block");
        errors++;
      end

      // consumers
      ks_pop <= 1'b0;
      j0_pop <= 1'b0;
      fi_pop <= 1'b0;
      hq_pop <= 1'b0;
      if (ks_fifo.size() != 0 && $urandom_range(99) < pop_percent) begin
        void'(ks_fifo.pop_front());
        ks_pop <= 1'b1;
      end
      if (j0_fifo.size() != 0 && $urandom_range(99) < pop_percent) begin
        void'(j0_fifo.pop_front());
        j0_pop <= 1'b1;
      end
      if (frame_fifo.size() != 0 && $urandom_range(99) < pop_percent) begin
        void'(frame_fifo.pop_front());
        fi_pop <= 1'b1;
      end
      if (h_fifo.size() != 0 && $urandom_range(99) < pop_percent) begin
        void'(h_fifo.pop_front());
        hq_pop <= 1'b1;
      end
      if (fq_pop) begin
        queue_credit++;
      end
    end
  end

  // context: one frame into the queue, with a credit
  task automatic push_frame(input logic [3:0] stream, input logic [1:0] an, input logic [63:0] pn,
                            input int length);
    frame_t frame;
    while (queue_credit == 0 && !rst) begin
      @(posedge clk);
      #1;
    end
    if (rst) begin
      return;
    end
    frame               = '0;
    frame.stream        = stream;
    frame.an            = an;
    frame.pn            = pn;
    frame.length        = 14'(length);
    frame.seed          = $urandom;
    frame.prbs          = 1'($urandom);
    frame.header_length = 8'd14;
    fq_frame = frame;
    fq_push  = 1'b1;
    queue_credit--;
    pushed.push_back(frame);
    in_use[stream][an[0]]++;
    @(posedge clk);
    #1;
    fq_push = 1'b0;
  endtask

  // context: an install waits until no frame of its stream and AN[0] is counted
  task automatic install(input logic [3:0] stream, input logic [1:0] an, input logic [255:0] word);
    while (in_use[stream][an[0]] != 0) begin
      @(posedge clk);
      #1;
    end
    install_go_valid    = 1'b1;
    install_go_stream   = stream;
    install_go_an       = an;
    install_go_key_word = word;
    do @(posedge clk); while (!install_go_ready);
    #1;
    install_go_valid = 1'b0;
    key_word_of[stream][an] = word;
    installed[stream][an]   = 1'b1;
    expected_install_h.push_back(encrypt(word[255:128], 128'd0));
    while (!(install_done_valid && install_done_stream == stream && install_done_an == an)) begin
      @(posedge clk);
    end
    #1;
    install_count++;
  endtask

  task automatic wait_idle;
    while (pushed.size() != 0 || expected_j0.size() != 0 || frame_fifo.size() != 0 || ks_fifo.size() != 0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    #1;
  endtask

  function automatic logic [255:0] random_word;
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic random_frame;
    int stream;
    int an;
    int length;
    do begin
      stream = $urandom_range(5);
      an     = $urandom_range(3);
    end while (!installed[stream][an]);
    length = ($urandom_range(9) == 0) ? $urandom_range(14, 1500) : $urandom_range(14, 120);
    push_frame(4'(stream), 2'(an), {$urandom, $urandom}, length);
  endtask

  // latency of a frame pushed into an idle group, from the push to the first injection
  int push_cycle;
  int first_inject_cycle;
  int latency;
  int inject_count = 0;
  int first_long_inject;
  int last_long_inject;
  real blocks_per_cycle;
  int  phase = 0;
  int  installer_done = 0;

  // installs that run beside the traffic
  initial begin
    wait (phase == 2);
    repeat (400) @(posedge clk);
    #1;
    install(4'd1, 2'd2, random_word());
    install(4'd3, 2'd0, random_word());
    // re-install of a running association once its frames are gone
    install(4'd0, 2'd0, random_word());
    installer_done = 2;
    wait (phase == 3);
    repeat (30) @(posedge clk);
    #1;
    install(4'd6, 2'd3, random_word());
    installer_done = 3;
  end

  // reset in the middle of traffic
  initial begin
    wait (phase == 4);
    repeat (150) @(posedge clk);
    #1;
    rst = 1'b1;
  end

  always @(posedge clk) begin
    if (phase == 5 && inject_valid) begin
      if (inject_count == 0) begin
        first_long_inject = cycle;
      end
      inject_count++;
      last_long_inject = cycle;
    end
  end

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int stream = 0; stream < 16; stream++) begin
      for (int an = 0; an < 4; an++) begin
        installed[stream][an] = 1'b0;
      end
      in_use[stream][0] = 0;
      in_use[stream][1] = 0;
    end
    fq_frame = '0;
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;

    // published GCM vector on stream 2, AN 1: the salt is chosen so that IV is the vector's
    install(4'd2, 2'd1, {GCM_KEY, GCM_IV ^ {32'h00000001, 64'h0000000000000007}, 32'h00000001});
    wait_idle();
    push_cycle = cycle;
    push_frame(4'd2, 2'd1, 64'h7, 76);
    while (!inject_valid) @(posedge clk);
    first_inject_cycle = cycle;
    latency = first_inject_cycle - push_cycle;
    for (int index = 0; index < 4; index++) begin
      if (expected_ks[index] !== (index == 0 ? GCM_EY1 : index == 1 ? GCM_EY2 : index == 2 ? GCM_EY3 : GCM_EY4)
          || expected_j0[0] !== GCM_EY0 || encrypt(GCM_KEY, 128'd0) !== GCM_H) begin
        $error("bench model disagrees with the published GCM vector at block %0d", index);
        errors++;
      end
    end
    wait_idle();
    $display("FIGURE cipher_push_to_inject_cycles %0d", latency);
    if (ROUND_UNITS == 2 && latency > 4) begin
      $error("first injection %0d cycles after the frame queue push, expected 4", latency);
      errors++;
    end

    // keys for streams 0 to 5
    for (int stream = 0; stream < 6; stream++) begin
      install(4'(stream), 2'(stream % 4), random_word());
    end

    // random traffic, with installs of other associations between frames
    phase = 2;
    for (int index = 0; index < 300; index++) begin
      random_frame();
    end
    wait (installer_done == 2);
    wait_idle();

    // a long frame with an install of another stream waiting, which lands between frames
    phase = 3;
    push_frame(4'd4, 2'd0, 64'h123, 9600);
    push_frame(4'd5, 2'd1, 64'h124, 200);
    wait (installer_done == 3);
    wait_idle();

    // reset in mid-traffic; memories keep their contents
    phase = 4;
    for (int index = 0; index < 40 && !rst; index++) begin
      random_frame();
    end
    wait (rst);
    fq_push = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    pushed.delete();
    expected_ks.delete();
    expected_j0.delete();
    expected_j0_frame.delete();
    expected_h.delete();
    ks_left_in_frame.delete();
    ks_fifo.delete();
    j0_fifo.delete();
    frame_fifo.delete();
    h_fifo.delete();
    queue_credit = QUEUE_DEPTH;
    inside_frame = 1'b0;
    for (int stream = 0; stream < 16; stream++) begin
      in_use[stream][0] = 0;
      in_use[stream][1] = 0;
    end
    rst = 1'b0;
    for (int index = 0; index < 60; index++) begin
      random_frame();
    end
    wait_idle();

    // sustained rate on one long frame with every consumer always ready
    pop_percent = 100;
    phase = 5;
    push_frame(4'd4, 2'd0, 64'h200, 9600);
    wait_idle();
    blocks_per_cycle = real'(inject_count - 1) / real'(last_long_inject - first_long_inject);
    $display("FIGURE cipher_blocks_per_cycle %0.3f", blocks_per_cycle);
    // a credit comes back 23 cycles after its injection decision, so KS_DEPTH credits bound the rate too
    if (inject_count != 601 || blocks_per_cycle < 0.98 * ((ROUND_UNITS < 3) ? 0.1 * ROUND_UNITS : KS_DEPTH / 23.0)) begin
      $error("long frame: %0d blocks at %0.3f blocks a cycle", inject_count, blocks_per_cycle);
      errors++;
    end

    if (expected_install_h.size() != 0) begin
      $error("%0d install H blocks never left the ring", expected_install_h.size());
      errors++;
    end
    $display("cipher_group_tb ROUND_UNITS=%0d seed %0d: %0d frames, %0d keystream blocks, %0d installs",
             ROUND_UNITS, seed, frames_checked, ks_checked, installs_checked);
    if (errors == 0 && frames_checked > 300) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("time-out in phase %0d: %0d frames pushed and unchecked, %0d installs done, expander state %0d",
             phase, pushed.size() + expected_j0.size(), install_count, u_expander.state);
    $display("queue %0d credit %0d, active %0d ready %0d p1 %0d, credits ks %0d j0 %0d fi %0d hq %0d, hold %0d",
             u_injector.head_valid, queue_credit, u_injector.active_valid, u_injector.ready_valid,
             u_injector.p1_valid, u_injector.ks_credit, u_injector.j0_credit, u_injector.fi_credit,
             u_injector.hq_credit, install_hold);
    $fatal(1, "time-out");
  end

endmodule
