module framer_ghash_tb;

  // "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega, test cases 2 and 3
  localparam logic [127:0] CASE2_H    = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
  localparam logic [127:0] CASE2_EKY0 = 128'h58e2fccefa7e3061367f1d57a4e7455a;
  localparam logic [127:0] CASE2_C    = 128'h0388dace60b6a392f328c2b971b2fe78;
  localparam logic [127:0] CASE2_T    = 128'hab6e47d42cec13bdf53a67b21257bddf;
  localparam logic [127:0] CASE3_H    = 128'hb83b533708bf535d0aa6e52980d53b78;
  localparam logic [127:0] CASE3_EKY0 = 128'h3247184b3c4f69a44dbcd22887bbb418;
  localparam logic [511:0] CASE3_C    = {128'h42831ec2217774244b7221b784d0d49c, 128'he3aa212f2c02a4e035c17e2329aca12e,
                                         128'h21d514b25466931c7d8f6a5aac84aa05, 128'h1ba30b396a0aac973d58e091473f5985};
  localparam logic [127:0] CASE3_T    = 128'h4d5c2af327cd64a62cf35abd2ba6fab4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic         hq_push = 1'b0;
  logic [127:0] hq_h = '0;
  logic         hq_pop;
  logic         j0_exit_valid = 1'b0;
  logic [127:0] j0_exit_block = '0;
  logic         j0_pop;
  logic         j0_arrival;
  logic         gh_valid = 1'b0;
  logic         gh_ready;
  logic [127:0] gh_block = '0;
  logic         gh_last = 1'b0;
  logic         icv_valid;
  logic         icv_ready = 1'b0;
  logic [127:0] icv;

  ghash_unit u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .hq_push(hq_push),
    .hq_h(hq_h),
    .hq_pop(hq_pop),
    .j0_exit_valid(j0_exit_valid),
    .j0_exit_block(j0_exit_block),
    .j0_pop(j0_pop),
    .j0_arrival(j0_arrival),
    .gh_valid(gh_valid),
    .gh_ready(gh_ready),
    .gh_block(gh_block),
    .gh_last(gh_last),
    .icv_valid(icv_valid),
    .icv_ready(icv_ready),
    .icv(icv)
  );

  int errors = 0;

  // bitwise multiply of the GCM specification, as an independent reference
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'b0}) : (v >> 1);
    end
    return z;
  endfunction

  // handshakes seen at the clock edge
  logic block_taken = 1'b0;
  always @(posedge clk) block_taken <= gh_valid && gh_ready;

  // the injector's credits for both queues
  int h_credits = 4;
  int j0_credits = 4;
  always @(posedge clk) begin
    h_credits <= h_credits - int'(hq_push) + int'(hq_pop);
    j0_credits <= j0_credits - int'(j0_exit_valid) + int'(j0_pop);
  end

  // frames to send: blocks, H, E(K, J0) and the expected ICV
  typedef struct {
    logic [127:0] h;
    logic [127:0] ekj0;
    logic [127:0] expected;
    logic [127:0] blocks [$];
  } frame_s;

  frame_s frames [$];
  frame_s expected_queue [$];
  bit random_gaps = 1'b0;
  int accept_cycles [$];
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [127:0] ghash(input logic [127:0] h, input logic [127:0] blocks [$]);
    logic [127:0] x = '0;
    foreach (blocks[i]) x = gf_multiply(x ^ blocks[i], h);
    return x;
  endfunction

  task automatic send_frames();
    frame_s f;
    while (frames.size() != 0) begin
      f = frames.pop_front();
      expected_queue.push_back(f);
      @(negedge clk);
      while (h_credits == 0 || j0_credits == 0) @(negedge clk);
      hq_push = 1'b1;
      hq_h = f.h;
      j0_exit_valid = 1'b1;
      j0_exit_block = f.ekj0;
      @(negedge clk);
      hq_push = 1'b0;
      j0_exit_valid = 1'b0;
      foreach (f.blocks[i]) begin
        while (random_gaps && ($urandom_range(3) == 0)) @(negedge clk);
        gh_valid = 1'b1;
        gh_block = f.blocks[i];
        gh_last = (i == f.blocks.size() - 1);
        do @(negedge clk); while (!block_taken);
        accept_cycles.push_back(cycle);
        gh_valid = 1'b0;
      end
    end
  endtask

  // sink of ICVs
  always @(negedge clk) icv_ready <= random_gaps ? ($urandom_range(1) == 0) : 1'b1;

  always @(posedge clk) begin
    frame_s f;
    if (!rst && icv_valid && icv_ready) begin
      if (expected_queue.size() == 0) begin
        $error("ICV without a frame");
        errors++;
      end else begin
        f = expected_queue.pop_front();
        if (icv !== f.expected) begin
          $error("ICV %h, expected %h, frame of %0d blocks, %0d left", icv, f.expected, f.blocks.size(), expected_queue.size());
          errors++;
        end
      end
    end
  end

  initial begin
    frame_s f;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // test case 2, then test case 3 behind it with no gap
    f.h = CASE2_H;
    f.ekj0 = CASE2_EKY0;
    f.expected = CASE2_T;
    f.blocks = {CASE2_C, 128'd128};
    frames.push_back(f);
    f.h = CASE3_H;
    f.ekj0 = CASE3_EKY0;
    f.expected = CASE3_T;
    f.blocks = {CASE3_C[511:384], CASE3_C[383:256], CASE3_C[255:128], CASE3_C[127:0], 128'd512};
    frames.push_back(f);
    send_frames();
    repeat (20) @(posedge clk);
    if (expected_queue.size() != 0) begin
      $error("test cases 2 and 3: %0d ICVs missing", expected_queue.size());
      errors++;
    end
    for (int i = 1; i < accept_cycles.size(); i++) begin
      if (accept_cycles[i] - accept_cycles[i - 1] > 5) begin
        $error("gap of %0d cycles between blocks", accept_cycles[i] - accept_cycles[i - 1]);
        errors++;
      end
    end
    if (gf_multiply(CASE2_C, CASE2_H) !== 128'h5e2ec746917062882c85b0685353deb7) begin
      $error("reference multiply disagrees with test case 2");
      errors++;
    end

    // random frames against the reference, with gaps on both sides
    random_gaps = 1'b1;
    for (int n = 0; n < 200; n++) begin
      f.h = {$urandom, $urandom, $urandom, $urandom};
      f.ekj0 = {$urandom, $urandom, $urandom, $urandom};
      f.blocks = {};
      for (int b = $urandom_range(1, 8); b > 0; b--) begin
        f.blocks.push_back({$urandom, $urandom, $urandom, $urandom});
      end
      f.expected = ghash(f.h, f.blocks) ^ f.ekj0;
      frames.push_back(f);
    end
    fork
      send_frames();
    join
    repeat (60) @(posedge clk);
    if (expected_queue.size() != 0) begin
      $error("random frames: %0d ICVs missing", expected_queue.size());
      errors++;
    end

    if (errors == 0) $display("framer_ghash_tb: PASS");
    else $fatal(1, "framer_ghash_tb: %0d errors", errors);
    $finish;
  end

endmodule
