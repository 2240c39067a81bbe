`timescale 1ns/1ps

module context_tb;
  import kasai_pkg::*;

  localparam real PERIOD_NS = 0.853333;
  localparam real DRIVE_NS = 0.1;
  localparam logic [63:0] PN_LAST = 64'hFFFF_FFFF_FFFF_FFFF;

  logic clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  int   failures = 0;
  int   checks = 0;
  longint cycle = 0;

  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // unit under test
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [63:0]  desc_data = 0;
  logic         fq_push;
  frame_t       fq_frame;
  logic         fq_pop = 0;
  logic         j0_exit_valid = 0;
  logic [3:0]   j0_exit_stream = 0;
  logic [1:0]   j0_exit_an = 0;
  logic         install_go_valid;
  logic         install_go_ready = 0;
  logic [3:0]   install_go_stream;
  logic [1:0]   install_go_an;
  logic [255:0] install_go_key_word;
  logic         install_done_valid = 0;
  logic [3:0]   install_done_stream = 0;
  logic [1:0]   install_done_an = 0;
  logic         table_write_valid = 0;
  logic [3:0]   table_write_stream = 0;
  logic         table_write_field = 0;
  logic [63:0]  table_write_data = 0;
  logic [3:0]   table_read_stream = 0;
  logic [31:0]  table_read_control;
  logic [63:0]  table_read_threshold;
  logic         pn_access_valid = 0;
  logic         pn_access_write = 0;
  logic [3:0]   pn_access_stream = 0;
  logic [1:0]   pn_access_an = 0;
  logic [63:0]  pn_access_wdata = 0;
  logic         pn_access_done;
  logic [63:0]  pn_access_rdata;
  logic         install_cmd_valid = 0;
  logic [3:0]   install_cmd_stream = 0;
  logic [1:0]   install_cmd_an = 0;
  logic [255:0] install_cmd_key_word = 0;
  logic         install_cmd_done;
  logic         install_cmd_accepted;
  logic         install_busy;
  logic         event_rekey_valid;
  logic [3:0]   event_rekey_stream;
  logic         event_next_missing_valid;
  logic [3:0]   event_next_missing_stream;
  logic         event_drop_invalid;
  logic         event_drop_exhausted;

  sa_context u_context (.*);

  // environment: frame queue, ring and expander
  typedef enum int { NO_KEY, WRITING, KEYED } key_e;

  key_e   key [STREAMS][4];
  frame_t queue [$];
  frame_t ring [$];
  longint ring_exit [$];
  frame_t sent [$];
  int     rekey_count [STREAMS];
  int     missing_count [STREAMS];
  int     drop_exhausted_count = 0;
  int     drop_invalid_count = 0;
  int     go_count = 0;
  bit     hold_queue = 0;
  int     pop_percent = 70;
  int     expander_cycles = 12;
  bit     pn_known [STREAMS][4];
  logic [63:0] pn_last [STREAMS][4];

  function automatic bit parity_in_flight(logic [3:0] stream, logic an0);
    foreach (queue[index]) begin
      if (queue[index].stream == stream && queue[index].an[0] == an0) return 1;
    end
    foreach (ring[index]) begin
      if (ring[index].stream == stream && ring[index].an[0] == an0) return 1;
    end
    return 0;
  endfunction

  // frames pushed by the context, with the checks that hold for every frame
  always @(posedge clk) begin
    if (!rst && fq_push) begin
      if (key[fq_frame.stream][fq_frame.an] != KEYED) begin
        fail($sformatf("frame of stream %0d AN %0d PN %0d without a complete key", fq_frame.stream, fq_frame.an, fq_frame.pn));
      end
      if (fq_frame.pn == 64'd0) begin
        fail($sformatf("frame of stream %0d AN %0d sent with PN 0", fq_frame.stream, fq_frame.an));
      end
      if (pn_known[fq_frame.stream][fq_frame.an] && fq_frame.pn != pn_last[fq_frame.stream][fq_frame.an] + 64'd1) begin
        fail($sformatf("stream %0d AN %0d: PN %0d after %0d", fq_frame.stream, fq_frame.an, fq_frame.pn,
                       pn_last[fq_frame.stream][fq_frame.an]));
      end
      pn_known[fq_frame.stream][fq_frame.an] = 1;
      pn_last[fq_frame.stream][fq_frame.an] = fq_frame.pn;
      queue.push_back(fq_frame);
      sent.push_back(fq_frame);
      checks++;
    end
    if (!rst && event_rekey_valid) rekey_count[event_rekey_stream]++;
    if (!rst && event_next_missing_valid) missing_count[event_next_missing_stream]++;
    if (!rst && event_drop_exhausted) drop_exhausted_count++;
    if (!rst && event_drop_invalid) drop_invalid_count++;
  end

  // frame queue pops into the ring, J0 blocks leave in order after 20 to 30 cycles
  always @(posedge clk) begin
    #(DRIVE_NS);
    fq_pop = 0;
    j0_exit_valid = 0;
    if (!rst) begin
      if (ring.size() > 0 && ring_exit[0] <= cycle) begin
        frame_t frame;
        frame = ring.pop_front();
        void'(ring_exit.pop_front());
        j0_exit_valid = 1;
        j0_exit_stream = frame.stream;
        j0_exit_an = frame.an;
      end
      if (queue.size() > 0 && !hold_queue && $urandom_range(99) < pop_percent) begin
        frame_t frame;
        frame = queue.pop_front();
        fq_pop = 1;
        ring.push_back(frame);
        ring_exit.push_back(cycle + 20 + $urandom_range(10));
      end
    end
  end

  // key expander
  initial begin
    forever begin
      step();
      if (!rst && install_go_valid && !install_go_ready) begin
        logic [3:0] stream;
        logic [1:0] an;
        step($urandom_range(2));
        stream = install_go_stream;
        an = install_go_an;
        if (parity_in_flight(stream, an[0])) begin
          fail($sformatf("install of stream %0d AN %0d started with a frame of AN[0] %0d in flight", stream, an, an[0]));
        end
        install_go_ready = 1;
        key[stream][an] = WRITING;
        key[stream][an ^ 2'd2] = NO_KEY;
        pn_known[stream][an] = 0;
        go_count++;
        step();
        install_go_ready = 0;
        step(expander_cycles);
        key[stream][an] = KEYED;
        install_done_valid = 1;
        install_done_stream = stream;
        install_done_an = an;
        step();
        install_done_valid = 0;
      end
    end
  end

  // software requests, as the register block drives them
  task automatic write_control(logic [3:0] stream, bit enable, logic [1:0] an, logic [7:0] header_length = 8'd14);
    table_write_stream = stream;
    table_write_field = 0;
    table_write_data = {46'd0, an, header_length, 6'd0, 1'b0, enable};
    table_write_valid = 1;
    step();
    table_write_valid = 0;
  endtask

  task automatic write_threshold(logic [3:0] stream, logic [63:0] value);
    table_write_stream = stream;
    table_write_field = 1;
    table_write_data = value;
    table_write_valid = 1;
    step();
    table_write_valid = 0;
  endtask

  task automatic read_state(logic [3:0] stream, output logic [1:0] an, output bit ready);
    table_read_stream = stream;
    #(0.01);
    an = table_read_control[17:16];
    ready = table_read_control[4];
  endtask

  task automatic pn_access(bit write, logic [3:0] stream, logic [1:0] an, logic [63:0] wdata, output logic [63:0] rdata);
    pn_access_write = write;
    pn_access_stream = stream;
    pn_access_an = an;
    pn_access_wdata = wdata;
    pn_access_valid = 1;
    do step(); while (!pn_access_done);
    rdata = pn_access_rdata;
    pn_access_valid = 0;
    if (write) pn_known[stream][an] = 0;
  endtask

  task automatic write_pn(logic [3:0] stream, logic [1:0] an, logic [63:0] value);
    logic [63:0] ignored;
    pn_access(1, stream, an, value, ignored);
  endtask

  function automatic logic [63:0] peek_pn(logic [3:0] stream, logic [1:0] an);
    return u_context.u_pn_memory.u_macro.memory[{stream, an}];
  endfunction

  task automatic install(logic [3:0] stream, logic [1:0] an, output bit accepted);
    install_cmd_stream = stream;
    install_cmd_an = an;
    install_cmd_key_word = {stream, an, 250'd0};
    install_cmd_valid = 1;
    do step(); while (!install_cmd_done);
    accepted = install_cmd_accepted;
    install_cmd_valid = 0;
  endtask

  task automatic wait_install_idle();
    int limit = 2000;
    while (install_busy && limit > 0) begin
      step();
      limit--;
    end
    expect_true(!install_busy, "install did not finish");
  endtask

  task automatic install_and_wait(logic [3:0] stream, logic [1:0] an, bit expect_accept = 1);
    bit accepted;
    install(stream, an, accepted);
    expect_true(accepted == expect_accept, $sformatf("install of stream %0d AN %0d: accepted %0d", stream, an, accepted));
    wait_install_idle();
  endtask

  // descriptor source; gap is the idle cycles before the descriptor is offered
  task automatic send(logic [3:0] stream, int gap = 0, logic [13:0] length = 14'd64);
    if (gap > 0) step(gap);
    desc_data = {32'(stream * 1000), 14'd0, length, stream};
    desc_valid = 1;
    forever begin
      bit taken;
      @(negedge clk);
      taken = desc_ready;
      step();
      if (taken) break;
    end
    desc_valid = 0;
  endtask

  task automatic drain();
    int limit = 4000;
    while ((queue.size() > 0 || ring.size() > 0 || u_context.c0_valid || u_context.c1_valid || fq_push) && limit > 0) begin
      step();
      limit--;
    end
    expect_true(limit > 0, "frames did not drain");
  endtask

  task automatic reset_unit();
    rst = 1;
    step(4);
    rst = 0;
    queue.delete();
    ring.delete();
    ring_exit.delete();
    foreach (key[stream, an]) key[stream][an] = NO_KEY;
    foreach (pn_known[stream, an]) pn_known[stream][an] = 0;
    foreach (rekey_count[stream]) begin
      rekey_count[stream] = 0;
      missing_count[stream] = 0;
    end
    drop_exhausted_count = 0;
    drop_invalid_count = 0;
    sent.delete();
    hold_queue = 0;
    step();
  endtask

  // a stream on AN 0 with AN 0 and AN 1 installed, enabled
  task automatic prepare_stream(logic [3:0] stream, logic [63:0] pn0, logic [63:0] pn1, logic [63:0] limit);
    write_control(stream, 0, 2'd0);
    write_threshold(stream, limit);
    write_pn(stream, 2'd0, pn0);
    write_pn(stream, 2'd1, pn1);
    install_and_wait(stream, 2'd0);
    install_and_wait(stream, 2'd1);
    write_control(stream, 1, 2'd0);
  endtask

  function automatic int frames_of(logic [3:0] stream);
    int count = 0;
    foreach (sent[index]) if (sent[index].stream == stream) count++;
    return count;
  endfunction

  // case 1: install order on a disabled stream
  task automatic test_install_order();
    logic [1:0] an;
    bit ready;
    $display("test install_order");
    reset_unit();
    for (int order = 0; order < 2; order++) begin
      logic [3:0] stream = 4'(3 + order);
      write_control(stream, 0, 2'd0);
      write_threshold(stream, 64'd2);
      write_pn(stream, 2'd0, 64'd1);
      write_pn(stream, 2'd1, 64'd1);
      install_and_wait(stream, order == 0 ? 2'd0 : 2'd1);
      install_and_wait(stream, order == 0 ? 2'd1 : 2'd0);
      read_state(stream, an, ready);
      expect_true(ready && an == 2'd0, $sformatf("order %0d: next-ready %0d on AN %0d after both installs", order, ready, an));

      // the current AN again keeps next-ready, AN 3 shares AN 1's round keys and clears it
      install_and_wait(stream, 2'd0);
      read_state(stream, an, ready);
      expect_true(ready, $sformatf("order %0d: re-install of the current AN cleared next-ready", order));
      write_control(stream, 1, 2'd0);
      for (int index = 0; index < 4; index++) send(stream);
      drain();
      read_state(stream, an, ready);
      expect_true(an == 2'd1 && !ready, $sformatf("order %0d: stream on AN %0d, next-ready %0d after the threshold", order, an, ready));
      expect_true(rekey_count[stream] == 1, $sformatf("order %0d: %0d rekey events", order, rekey_count[stream]));
    end

    // AN 3 on a disabled stream shares round keys with the next AN
    write_control(4'd7, 0, 2'd0);
    install_and_wait(4'd7, 2'd1);
    install_and_wait(4'd7, 2'd3);
    read_state(4'd7, an, ready);
    expect_true(!ready, "install of AN 3 left next-ready set for AN 1");

    // a new current AN clears next-ready, the same AN written again keeps it
    install_and_wait(4'd7, 2'd1);
    write_control(4'd7, 0, 2'd0);
    read_state(4'd7, an, ready);
    expect_true(ready, "rewriting the same AN cleared next-ready");
    write_control(4'd7, 0, 2'd2);
    read_state(4'd7, an, ready);
    expect_true(!ready && an == 2'd2, "a new current AN kept next-ready");
  endtask

  // case 2: an install waits for frames of its AN[0] in the queue and the ring
  task automatic test_install_wait();
    logic [1:0] an;
    bit ready;
    bit accepted;
    int go_before;
    $display("test install_wait");
    reset_unit();
    prepare_stream(4'd5, 64'd1, 64'd1, 64'd3);
    hold_queue = 1;
    for (int index = 0; index < 5; index++) send(4'd5);
    step(4);
    read_state(4'd5, an, ready);
    expect_true(an == 2'd1, "stream 5 did not switch to AN 1");

    // AN 2 shares round keys with AN 0, whose frames wait in the queue
    go_before = go_count;
    install(4'd5, 2'd2, accepted);
    expect_true(accepted, "install of AN 2 rejected");
    step(40);
    expect_true(go_count == go_before && install_busy, "install of AN 2 started with AN 0 frames queued");
    hold_queue = 0;
    wait_install_idle();
    expect_true(go_count == go_before + 1, "install of AN 2 did not run");
    drain();
  endtask

  // case 3: a packet-number write against a descriptor in flight, at each offset
  task automatic test_pn_write_race();
    $display("test pn_write_race");
    for (int offset = 0; offset < 6; offset++) begin
      logic [63:0] final_pn;
      reset_unit();
      prepare_stream(4'd6, 64'd100, 64'd1, PN_LAST);
      fork
        send(4'd6);
        begin
          logic [63:0] ignored;
          step(offset);
          pn_access(1, 4'd6, 2'd0, 64'd1000, ignored);
        end
      join
      drain();
      final_pn = peek_pn(4'd6, 2'd0);
      expect_true(sent.size() == 1, $sformatf("offset %0d: %0d frames, %0d invalid, %0d exhausted, entry %0d", offset,
                                              sent.size(), drop_invalid_count, drop_exhausted_count, final_pn));
      if (sent.size() == 1) begin
        expect_true((sent[0].pn == 64'd100 && final_pn == 64'd1000) || (sent[0].pn == 64'd1000 && final_pn == 64'd1001),
                    $sformatf("offset %0d: sent with %0d, entry ends at %0d", offset, sent[0].pn, final_pn));
        $display("  offset %0d: sent with %0d, entry %0d", offset, sent[0].pn, final_pn);
      end
    end
  endtask

  // case 4: the threshold is compared as one 64-bit value
  task automatic test_threshold_write();
    logic [1:0] an;
    bit ready;
    $display("test threshold_write");
    reset_unit();
    prepare_stream(4'd8, 64'h0000_0000_FFFF_FFFE, 64'd1, PN_LAST);
    write_threshold(4'd8, 64'h0000_0001_0000_0000);
    table_read_stream = 4'd8;
    step();
    expect_true(table_read_threshold == 64'h0000_0001_0000_0000, "threshold not written whole");
    send(4'd8);
    send(4'd8);
    drain();
    read_state(4'd8, an, ready);
    expect_true(an == 2'd0, "switched below a threshold that differs only in its high word");
    send(4'd8);
    drain();
    read_state(4'd8, an, ready);
    expect_true(an == 2'd1 && sent[2].pn == 64'h0000_0001_0000_0000, "no switch at the 64-bit threshold");
  endtask

  // R5: back-to-back descriptors across the threshold, every gap pattern of four
  task automatic test_threshold_alignment();
    $display("test threshold_alignment");
    for (int crossing = 0; crossing < 4; crossing++) begin
      for (int pattern = 0; pattern < 27; pattern++) begin
        int gaps [4];
        int on_old;
        reset_unit();
        prepare_stream(4'd2, 64'd10, 64'd500, 64'(10 + crossing));
        gaps[0] = 0;
        gaps[1] = pattern % 3;
        gaps[2] = (pattern / 3) % 3;
        gaps[3] = (pattern / 9) % 3;
        for (int index = 0; index < 6; index++) send(4'd2, index < 4 ? gaps[index] : 0);
        drain();
        on_old = crossing + 1;
        expect_true(sent.size() == 6, $sformatf("crossing %0d pattern %0d: %0d frames", crossing, pattern, sent.size()));
        foreach (sent[index]) begin
          logic [1:0]  an_expected = (index < on_old) ? 2'd0 : 2'd1;
          logic [63:0] pn_expected = (index < on_old) ? 64'(10 + index) : 64'(500 + index - on_old);
          expect_true(sent[index].an == an_expected && sent[index].pn == pn_expected,
                      $sformatf("crossing %0d pattern %0d frame %0d: AN %0d PN %0d, expected AN %0d PN %0d", crossing,
                                pattern, index, sent[index].an, sent[index].pn, an_expected, pn_expected));
        end
        expect_true(rekey_count[2] == 1, $sformatf("crossing %0d pattern %0d: %0d rekey events", crossing, pattern, rekey_count[2]));
      end
    end
  endtask

  // R7: exhaustion at 2^64 - 1, then a switch on the dropped descriptor
  task automatic test_exhaustion();
    logic [1:0] an;
    bit ready;
    $display("test exhaustion");
    reset_unit();
    write_control(4'd9, 0, 2'd0);
    write_threshold(4'd9, PN_LAST);
    write_pn(4'd9, 2'd0, PN_LAST - 64'd1);
    write_pn(4'd9, 2'd1, 64'd7);
    install_and_wait(4'd9, 2'd0);
    write_control(4'd9, 1, 2'd0);
    for (int index = 0; index < 5; index++) send(4'd9, index % 2);
    drain();
    expect_true(sent.size() == 2 && sent[0].pn == PN_LAST - 64'd1 && sent[1].pn == PN_LAST, "frames up to 2^64 - 1");
    expect_true(drop_exhausted_count == 3, $sformatf("%0d exhausted drops, expected 3", drop_exhausted_count));
    expect_true(peek_pn(4'd9, 2'd0) == 64'd0, "exhausted entry is not 0");
    install_and_wait(4'd9, 2'd1);
    send(4'd9);
    send(4'd9);
    send(4'd9);
    drain();
    read_state(4'd9, an, ready);
    expect_true(an == 2'd1 && drop_exhausted_count == 4, "exhausted descriptor did not switch the stream");
    expect_true(sent.size() == 4 && sent[2].an == 2'd1 && sent[2].pn == 64'd7 && sent[3].pn == 64'd8, "frames after the switch");
  endtask

  // R9: an install of AN 1 issued at each cycle around the switchover to AN 1
  task automatic test_install_around_switch();
    $display("test install_around_switch");
    for (int offset = 0; offset < 10; offset++) begin
      bit accepted;
      logic [1:0] an;
      bit ready;
      reset_unit();
      prepare_stream(4'd11, 64'd1, 64'd1, 64'd4);
      fork
        for (int index = 0; index < 8; index++) send(4'd11);
        begin
          step(offset);
          install(4'd11, 2'd1, accepted);
        end
      join
      wait_install_idle();
      drain();
      for (int index = 0; index < 4; index++) send(4'd11);
      drain();
      read_state(4'd11, an, ready);
      $display("  offset %0d: install %0s, stream on AN %0d after %0d frames", offset, accepted ? "accepted" : "rejected",
               an, sent.size());
      expect_true(an == 2'd1, $sformatf("offset %0d: stream did not reach AN 1", offset));
    end
  endtask

  // interleaved streams with software traffic, every frame checked as above
  task automatic test_interleaved();
    $display("test interleaved");
    reset_unit();
    for (int stream = 0; stream < 4; stream++) prepare_stream(4'(stream), 64'd1, 64'd1, 64'(3 + stream));
    fork
      for (int index = 0; index < 400; index++) send(4'($urandom_range(3)), $urandom_range(1));
      for (int round = 0; round < 12; round++) begin
        logic [3:0] stream = 4'($urandom_range(3));
        logic [1:0] an;
        bit ready;
        bit accepted;
        step($urandom_range(20));
        read_state(stream, an, ready);
        if (!ready && !install_busy) begin
          write_pn(stream, an + 2'd1, 64'd1);
          install(stream, an + 2'd1, accepted);
        end
      end
    join
    wait_install_idle();
    drain();
    expect_true(sent.size() > 300, $sformatf("only %0d frames", sent.size()));
  endtask

  initial begin
    foreach (key[stream, an]) key[stream][an] = NO_KEY;
    test_install_order();
    test_install_wait();
    test_pn_write_race();
    test_threshold_write();
    test_threshold_alignment();
    test_exhaustion();
    test_install_around_switch();
    test_interleaved();
    $display("context_tb: %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $error("context_tb failed");
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $error("context_tb: time-out");
    $finish;
  end

endmodule
