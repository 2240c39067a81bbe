module framer_frames_tb;
  import kasai_pkg::*;

  // ring model of the bench: 2 x ROUND_UNITS slots, a block leaves 20 cycles after injection
  parameter int ROUND_UNITS = 2;
  localparam int RING_SLOTS = 2 * ROUND_UNITS;
  localparam int RING_CYCLES = 20;

  // the cycles that the plan gives an idle block before the frame builder: descriptor at 0,
  // frame record at 4, H at 5, first injection at 6
  localparam int RECORD_DELAY = 4;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_ONE_IN_SIX = 1;
  localparam int SINK_RANDOM = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  // DUT
  logic         fi_push = 1'b0;
  frame_t       fi_frame;
  logic         fi_pop;
  logic         ks_exit_valid = 1'b0;
  logic [127:0] ks_exit_block = '0;
  logic         ks_pop;
  logic         j0_exit_valid = 1'b0;
  logic [127:0] j0_exit_block = '0;
  logic         j0_pop;
  logic         j0_arrival;
  logic         hq_push = 1'b0;
  logic [127:0] hq_h = '0;
  logic         hq_pop;
  logic         gh_valid;
  logic         gh_ready;
  logic [127:0] gh_block;
  logic         gh_last;
  logic         icv_valid;
  logic         icv_ready;
  logic [127:0] icv;
  logic         sci_write_valid = 1'b0;
  logic [3:0]   sci_write_stream = '0;
  logic [63:0]  sci_write_data = '0;
  logic [3:0]   sci_read_stream = '0;
  logic [63:0]  sci_read_data;
  logic         template_access_valid = 1'b0;
  logic         template_access_write = 1'b0;
  logic [7:0]   template_access_address = '0;
  logic [127:0] template_access_wdata = '0;
  logic         template_access_done;
  logic [127:0] template_access_rdata;
  logic         event_frame_sent;
  logic         builder_tvalid;
  logic         builder_tready;
  logic [127:0] builder_tdata;
  logic [15:0]  builder_tkeep;
  logic         builder_tlast;

  frame_builder u_builder (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .fi_push(fi_push),
    .fi_frame(fi_frame),
    .fi_pop(fi_pop),
    .ks_exit_valid(ks_exit_valid),
    .ks_exit_block(ks_exit_block),
    .ks_pop(ks_pop),
    .gh_valid(gh_valid),
    .gh_ready(gh_ready),
    .gh_block(gh_block),
    .gh_last(gh_last),
    .icv_valid(icv_valid),
    .icv_ready(icv_ready),
    .icv(icv),
    .j0_arrival(j0_arrival),
    .sci_write_valid(sci_write_valid),
    .sci_write_stream(sci_write_stream),
    .sci_write_data(sci_write_data),
    .sci_read_stream(sci_read_stream),
    .sci_read_data(sci_read_data),
    .template_access_valid(template_access_valid),
    .template_access_write(template_access_write),
    .template_access_address(template_access_address),
    .template_access_wdata(template_access_wdata),
    .template_access_done(template_access_done),
    .template_access_rdata(template_access_rdata),
    .event_frame_sent(event_frame_sent),
    .tx_tvalid(builder_tvalid),
    .tx_tready(builder_tready),
    .tx_tdata(builder_tdata),
    .tx_tkeep(builder_tkeep),
    .tx_tlast(builder_tlast)
  );

  ghash_unit u_ghash (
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

  // output slice of the top, which the sink can be put behind
  bit           use_slice = 1'b0;
  logic         slice_in_ready;
  logic         port_tvalid;
  logic         port_tready;
  logic [144:0] port_payload;
  logic         slice_valid;
  logic [144:0] slice_data;

  register_slice #(.WIDTH(145)) u_slice (
    .clk(clk),
    .rst(rst),
    .in_valid(use_slice && builder_tvalid),
    .in_ready(slice_in_ready),
    .in_data({builder_tdata, builder_tkeep, builder_tlast}),
    .out_valid(slice_valid),
    .out_ready(port_tready),
    .out_data(slice_data)
  );

  assign builder_tready = use_slice ? slice_in_ready : port_tready;
  assign port_tvalid = use_slice ? slice_valid : builder_tvalid;
  assign port_payload = use_slice ? slice_data : {builder_tdata, builder_tkeep, builder_tlast};

  // reference arithmetic
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'b0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // streams
  logic [7:0]  template_bytes [16][256];
  logic [63:0] stream_sci [16];

  // a frame as the bench sends it and expects it back
  typedef struct {
    frame_t       record;
    int           descriptor_cycle;
    bit           idle;
    logic [127:0] h;
    logic [127:0] ekj0;
    logic [127:0] keystream [$];
    logic [7:0]   bytes [$];
  } frame_s;

  function automatic void build_frame(ref frame_s f);
    logic [7:0]   plain [$];
    logic [7:0]   cipher [$];
    logic [127:0] x;
    logic [127:0] block;
    logic [30:0]  prbs_state;
    logic [7:0]   value;
    int           secure_length;
    int           payload_length;
    int           blocks;

    secure_length = int'(f.record.length) - 12;
    payload_length = int'(f.record.length) - int'(f.record.header_length);
    blocks = (secure_length + 15) / 16;
    f.h = random_block();
    f.ekj0 = random_block();
    f.keystream = {};
    for (int i = 0; i < blocks; i++) f.keystream.push_back(random_block());

    // secure data: template bytes from 12, then the payload
    for (int i = 12; i < int'(f.record.header_length); i++) plain.push_back(template_bytes[f.record.stream][i]);
    prbs_state = (f.record.seed[30:0] == '0) ? '1 : f.record.seed[30:0];
    for (int k = 0; k < payload_length; k++) begin
      if (f.record.prbs) begin
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          value[bit_index] = prbs_state[30] ^ prbs_state[27];
          prbs_state = {prbs_state[29:0], value[bit_index]};
        end
      end else begin
        value = 8'((f.record.seed + 32'(k / 4)) >> (8 * (3 - k % 4)));
      end
      plain.push_back(value);
    end
    foreach (plain[i]) cipher.push_back(plain[i] ^ f.keystream[i / 16][127 - 8 * (i % 16) -: 8]);

    f.bytes = {};
    for (int i = 0; i < 12; i++) f.bytes.push_back(template_bytes[f.record.stream][i]);
    f.bytes.push_back(8'h88);
    f.bytes.push_back(8'hE5);
    f.bytes.push_back(8'h2C | 8'(f.record.an));
    f.bytes.push_back((secure_length < 48) ? 8'(secure_length) : 8'd0);
    for (int i = 0; i < 4; i++) f.bytes.push_back(f.record.pn[31 - 8 * i -: 8]);
    for (int i = 0; i < 8; i++) f.bytes.push_back(stream_sci[f.record.stream][63 - 8 * i -: 8]);

    // GHASH over the additional data, the ciphertext and the length block
    x = '0;
    for (int first = 0; first < 28 + secure_length; first += 16) begin
      block = '0;
      for (int i = 0; i < 16; i++) begin
        if (first + i < 28) block[127 - 8 * i -: 8] = f.bytes[first + i];
      end
      if (first < 28) x = gf_multiply(x ^ block, f.h);
    end
    for (int first = 0; first < secure_length; first += 16) begin
      block = '0;
      for (int i = 0; i < 16 && first + i < secure_length; i++) block[127 - 8 * i -: 8] = cipher[first + i];
      x = gf_multiply(x ^ block, f.h);
    end
    x = gf_multiply(x ^ {64'd224, 64'(8 * secure_length)}, f.h);
    x ^= f.ekj0;

    foreach (cipher[i]) f.bytes.push_back(cipher[i]);
    for (int i = 0; i < 16; i++) f.bytes.push_back(x[127 - 8 * i -: 8]);
  endfunction

  // injector and ring
  frame_s pending_frames [$];
  frame_s expected_frames [$];
  int     frame_credits = 8;
  int     h_credits = 4;
  int     keystream_credits = 8;
  int     j0_credits = 4;
  bit     seen_fi_pop, seen_hq_pop, seen_ks_pop, seen_j0_pop;

  typedef struct {
    bit           j0;
    logic [127:0] value;
    int           eligible;
  } ring_block_s;

  ring_block_s inject_queue [$];
  int          slot_free_at [RING_SLOTS];
  ring_block_s exit_schedule [int];
  int          record_ready_at = 0;
  int          last_inject = 0;

  always @(posedge clk) begin
    seen_fi_pop <= fi_pop;
    seen_hq_pop <= hq_pop;
    seen_ks_pop <= ks_pop;
    seen_j0_pop <= j0_pop;
  end

  task automatic reset_injector();
    pending_frames = {};
    expected_frames = {};
    inject_queue = {};
    exit_schedule.delete();
    foreach (slot_free_at[s]) slot_free_at[s] = 0;
    frame_credits = 8;
    h_credits = 4;
    keystream_credits = 8;
    j0_credits = 4;
  endtask

  always @(negedge clk) begin
    frame_s f;
    int     slot;
    int     now;
    now = cycle;
    fi_push <= 1'b0;
    hq_push <= 1'b0;
    ks_exit_valid <= 1'b0;
    j0_exit_valid <= 1'b0;
    if (rst) begin
      reset_injector();
    end else begin
      frame_credits += int'(seen_fi_pop);
      h_credits += int'(seen_hq_pop);
      keystream_credits += int'(seen_ks_pop);
      j0_credits += int'(seen_j0_pop);

      // the next frame's record and H, once its blocks can follow the previous frame's
      if (pending_frames.size() != 0 && frame_credits > 0 && h_credits > 0 && inject_queue.size() <= 2
          && now >= pending_frames[0].descriptor_cycle + RECORD_DELAY) begin
        f = pending_frames.pop_front();
        fi_push <= 1'b1;
        fi_frame <= f.record;
        hq_push <= 1'b1;
        hq_h <= f.h;
        frame_credits--;
        h_credits--;
        foreach (f.keystream[i]) inject_queue.push_back('{1'b0, f.keystream[i], now + 2});
        inject_queue.push_back('{1'b1, f.ekj0, now + 2});
        expected_frames.push_back(f);
      end

      // exit of the block injected 20 cycles ago
      if (exit_schedule.exists(now)) begin
        if (exit_schedule[now].j0) begin
          j0_exit_valid <= 1'b1;
          j0_exit_block <= exit_schedule[now].value;
        end else begin
          ks_exit_valid <= 1'b1;
          ks_exit_block <= exit_schedule[now].value;
        end
        exit_schedule.delete(now);
      end

      // injection into the slot at unit 0's input, in order, with a credit for the exit queue
      slot = now % RING_SLOTS;
      if (inject_queue.size() != 0 && slot_free_at[slot] <= now && inject_queue[0].eligible <= now
          && (inject_queue[0].j0 ? (j0_credits > 0) : (keystream_credits > 0))) begin
        if (inject_queue[0].j0) j0_credits--;
        else keystream_credits--;
        exit_schedule[now + RING_CYCLES] = inject_queue.pop_front();
        slot_free_at[slot] = now + RING_CYCLES;
        last_inject = now;
      end
    end
  end

  // sink and checker
  int sink_mode = SINK_ALWAYS;
  int last_accept = -100;
  bit in_frame = 1'b0;
  bit check_no_fall = 1'b0;
  int beat_index = 0;
  int frames_checked = 0;
  int first_beat_port = -1;
  int max_idle_latency = 0;
  logic [144:0] held_payload;
  bit held = 1'b0;
  int latency_of [int];

  always @(negedge clk) begin
    case (sink_mode)
      SINK_ONE_IN_SIX: port_tready <= (cycle - last_accept) >= 6;
      SINK_RANDOM:     port_tready <= ($urandom_range(2) == 0);
      default:         port_tready <= 1'b1;
    endcase
  end

  always @(posedge clk) begin
    frame_s       f;
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    int           base;
    int           count;
    if (rst) begin
      in_frame = 1'b0;
      held = 1'b0;
      beat_index = 0;
    end else begin
      {data, keep, last} = port_payload;
      if (held && (!port_tvalid || port_payload !== held_payload)) begin
        $error("beat changed or withdrawn before it was taken");
        errors++;
      end
      if (in_frame && !port_tvalid && check_no_fall) begin
        $error("tvalid fell inside a frame at beat %0d of a frame of length %0d", beat_index, expected_frames[0].record.length);
        errors++;
      end
      held = port_tvalid && !port_tready;
      held_payload = port_payload;
      if (port_tvalid && !in_frame) begin
        in_frame = 1'b1;
        first_beat_port = cycle;
      end
      if (port_tvalid && port_tready) begin
        last_accept = cycle;
        if (expected_frames.size() == 0) begin
          $error("beat without a frame");
          errors++;
        end else begin
          f = expected_frames[0];
          base = 16 * beat_index;
          count = f.bytes.size() - base;
          if (count > 16) count = 16;
          if (keep !== 16'((32'd1 << count) - 1)) begin
            $error("frame of length %0d beat %0d: tkeep %h", f.record.length, beat_index, keep);
            errors++;
          end
          if (last !== (base + 16 >= f.bytes.size())) begin
            $error("frame of length %0d beat %0d: tlast %b", f.record.length, beat_index, last);
            errors++;
          end
          for (int b = 0; b < count; b++) begin
            if (data[8 * b +: 8] !== f.bytes[base + b]) begin
              $error("frame of length %0d header %0d beat %0d byte %0d: %h, expected %h", f.record.length,
                     f.record.header_length, beat_index, b, data[8 * b +: 8], f.bytes[base + b]);
              errors++;
              break;
            end
          end
          beat_index++;
          if (last) begin
            if (f.idle) begin
              latency_of[int'(f.record.length) - 12] = first_beat_port - f.descriptor_cycle;
              if (first_beat_port - f.descriptor_cycle > max_idle_latency) max_idle_latency = first_beat_port - f.descriptor_cycle;
            end
            void'(expected_frames.pop_front());
            frames_checked++;
            beat_index = 0;
            in_frame = 1'b0;
          end
        end
      end
    end
  end

  // software accesses
  task automatic template_access(input bit write, input logic [7:0] address, input logic [127:0] wdata,
                                 output logic [127:0] rdata);
    int waited = 0;
    @(negedge clk);
    template_access_valid = 1'b1;
    template_access_write = write;
    template_access_address = address;
    template_access_wdata = wdata;
    do begin
      @(posedge clk);
      waited++;
    end while (!template_access_done);
    rdata = template_access_rdata;
    @(negedge clk);
    template_access_valid = 1'b0;
    if (waited > 11) begin
      $error("template access took %0d cycles", waited);
      errors++;
    end
  endtask

  task automatic write_stream(input int stream);
    logic [127:0] line;
    logic [127:0] unused;
    for (int i = 0; i < 256; i++) template_bytes[stream][i] = 8'($urandom);
    stream_sci[stream] = {$urandom, $urandom};
    for (int l = 0; l < 16; l++) begin
      for (int i = 0; i < 16; i++) line[127 - 8 * i -: 8] = template_bytes[stream][16 * l + i];
      template_access(1'b1, 8'(16 * stream + l), line, unused);
    end
    @(negedge clk);
    sci_write_valid = 1'b1;
    sci_write_stream = 4'(stream);
    sci_write_data = stream_sci[stream];
    @(negedge clk);
    sci_write_valid = 1'b0;
  endtask

  // frames
  function automatic frame_s random_frame(input int secure_length, input int header_length);
    frame_s f;
    f.record.stream = 4'($urandom_range(3));
    f.record.an = 2'($urandom);
    f.record.pn = {$urandom, $urandom};
    f.record.length = 14'(secure_length + 12);
    f.record.seed = ($urandom_range(9) == 0) ? 32'h0 : $urandom;
    f.record.prbs = 1'($urandom);
    f.record.header_length = 8'(header_length);
    f.idle = 1'b0;
    build_frame(f);
    return f;
  endfunction

  function automatic int random_secure_length();
    case ($urandom_range(5))
      0: return $urandom_range(2, 20);
      1: return 16 * $urandom_range(1, 8) + $urandom_range(0, 4) - 2;
      2: return $urandom_range(2, 200);
      3: return $urandom_range(2, 1600);
      default: return $urandom_range(30, 300);
    endcase
  endfunction

  function automatic int random_header_length(input int secure_length);
    int limit = secure_length + 12;
    if (limit > 255) limit = 255;
    if ($urandom_range(3) == 0) return 14;
    return $urandom_range(14, limit);
  endfunction

  task automatic wait_drained();
    while (pending_frames.size() != 0 || expected_frames.size() != 0) @(posedge clk);
    repeat (30) @(posedge clk);
  endtask

  task automatic send_idle(input int secure_length, input int header_length);
    frame_s f;
    wait_drained();
    @(negedge clk);
    f = random_frame(secure_length, header_length);
    f.idle = 1'b1;
    f.descriptor_cycle = cycle;
    pending_frames.push_back(f);
  endtask

  task automatic send_stream(input int count, input int gap);
    frame_s f;
    int secure_length;
    for (int n = 0; n < count; n++) begin
      secure_length = random_secure_length();
      f = random_frame(secure_length, random_header_length(secure_length));
      @(negedge clk);
      f.descriptor_cycle = cycle;
      pending_frames.push_back(f);
      while (pending_frames.size() > 2) @(negedge clk);
      repeat ($urandom_range(gap)) @(negedge clk);
    end
  endtask

  int measured [] = '{2, 3, 4, 15, 16, 17, 64, 1000};
  logic [127:0] readback;
  int start_cycle;
  int start_frames;

  initial begin
    repeat (5) @(posedge clk);
    rst = 1'b0;

    // templates and SCIs of streams 0 to 3, and a read back
    for (int s = 0; s < 4; s++) write_stream(s);
    template_access(1'b0, 8'h25, '0, readback);
    for (int i = 0; i < 16; i++) begin
      if (readback[127 - 8 * i -: 8] !== template_bytes[2][80 + i]) begin
        $error("template read back byte %0d: %h", i, readback[127 - 8 * i -: 8]);
        errors++;
        break;
      end
    end
    // the SCI read takes two cycles: select and entry are both registered
    for (int s = 0; s < 4; s++) begin
      @(negedge clk);
      sci_read_stream = 4'(s);
      #1;
      if (s != 0 && sci_read_data !== stream_sci[s - 1]) begin
        $error("SCI read of stream %0d changed in the cycle it was presented: %h", s, sci_read_data);
        errors++;
      end
      @(negedge clk);
      if (s != 0 && sci_read_data !== stream_sci[s - 1]) begin
        $error("SCI read of stream %0d changed one cycle after it was presented: %h", s, sci_read_data);
        errors++;
      end
      @(negedge clk);
      if (sci_read_data !== stream_sci[s]) begin
        $error("SCI read back of stream %0d: %h", s, sci_read_data);
        errors++;
      end
    end

    // isolated frames into an idle block, the sink at one beat every six cycles behind the slice
    use_slice = 1'b1;
    sink_mode = SINK_ONE_IN_SIX;
    check_no_fall = 1'b1;
    foreach (measured[i]) send_idle(measured[i], 14);
    for (int s = 2; s <= 64; s++) send_idle(s, 14 + $urandom_range(s - 2));
    send_idle(9588, 255);
    send_idle(9588, 14);
    wait_drained();
    foreach (measured[i]) begin
      $display("first beat at the block port, secure data %0d bytes: cycle %0d (frame builder port %0d)",
               measured[i], latency_of[measured[i]], latency_of[measured[i]] - 1);
    end
    $display("largest first-beat latency of isolated frames with 2 to 64 bytes of secure data: %0d cycles", max_idle_latency);
    if (max_idle_latency > 40) begin
      $error("first beat after %0d cycles", max_idle_latency);
      errors++;
    end

    // back-to-back frames at one beat every six cycles, at the frame builder's own port
    use_slice = 1'b0;
    send_stream(300, 0);
    wait_drained();

    // and behind the slice
    use_slice = 1'b1;
    send_stream(200, 3);
    wait_drained();

    // random sink, template reads during traffic
    check_no_fall = 1'b0;
    sink_mode = SINK_RANDOM;
    fork
      send_stream(200, 2);
      for (int n = 0; n < 40; n++) begin
        repeat ($urandom_range(20)) @(negedge clk);
        template_access(1'b0, 8'($urandom_range(63)), '0, readback);
      end
    join
    wait_drained();

    // sink always ready, shortest frames back to back
    sink_mode = SINK_ALWAYS;
    start_cycle = cycle;
    start_frames = frames_checked;
    for (int n = 0; n < 100; n++) begin
      @(negedge clk);
      pending_frames.push_back(random_frame(2, 14));
      pending_frames[$].descriptor_cycle = cycle;
      while (pending_frames.size() > 2) @(negedge clk);
    end
    wait_drained();
    $display("frames of 46 bytes, sink always ready: %0.1f cycles a frame",
             real'(cycle - start_cycle - 30) / real'(frames_checked - start_frames));

    // reset in mid-traffic: the frame in progress is dropped, then traffic resumes
    fork
      send_stream(20, 0);
      begin
        repeat (300) @(negedge clk);
        rst = 1'b1;
        repeat (3) begin
          @(posedge clk);
          #1;
          if (builder_tvalid !== 1'b0) begin
            $error("tvalid high in reset");
            errors++;
          end
        end
        @(negedge clk);
        rst = 1'b0;
      end
    join
    send_stream(50, 1);
    wait_drained();

    $display("frames checked: %0d", frames_checked);
    if (errors == 0) $display("framer_frames_tb: PASS");
    else $fatal(1, "framer_frames_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "framer_frames_tb: time-out");
  end

endmodule
