--- a/design.json
+++ b/design.json
@@ -80,8 +80,8 @@
       "+test=both_resets +seed=8",
       "+test=workload +seed=9",
       "+test=cases +seed=10",
-      "+test=traffic +seed=11",
-      "+test=next_missing_enable +seed=12"
+      "+test=traffic +seed=11 +icv_error_mask=8124",
+      "+test=next_missing_enable +seed=12 +then=icv_error"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,6 +65,13 @@ readings:
   round keys, so a frame on it is expected under no key and fails. No run
   does this on purpose.
 
+``ICV_ERROR`` is carried in the ``CTRL`` write's event together with the
+enable, PRBS and header-length fields, so every state gives a descriptor all of
+them from the same write. A descriptor with the bit is expected with bit 0 of
+its frame's last byte inverted. The scoreboard keeps the parameters of each
+matched frame, and the ``ICV_ERROR`` runs read from them which value each frame
+of a stream carried.
+
 The scoreboard was seen to fail on a bad input: a copy of the bench that
 inverts bit 32 of ``desc_data`` at the ``dut`` (payload seed bit 0) fails
 ``short_frames`` at its ninth frame, the first whose payload reaches that
@@ -115,6 +122,18 @@ Port checks
    * - ``ID`` and ``CONFIG`` (16 streams, 2 or 5 round units, exactly
        ``+round_units`` when given)
      - all
+   * - ``CTRL`` bit 2 (``ICV_ERROR``) 0 after reset and after the core reset,
+       read back beside the enable, PRBS, header-length and AN fields, bits
+       outside the fields 0, other streams' ``CTRL`` unchanged
+     - ``icv_error``
+   * - frames of a stream with ``ICV_ERROR`` set equal to its unmarked frame
+       with bit 0 of the last byte inverted, and frames of other streams
+       unmarked
+     - ``icv_error``, ``icv_error_change``, runs with ``+icv_error_mask``
+   * - across a ``CTRL`` write, a stream's frames carry the old ``ICV_ERROR``
+       and then the new one, never the old one again, and PRBS written in the
+       same write changes at the same frame
+     - ``icv_error_change``
 
 Figures
 -------
@@ -217,27 +236,49 @@ the same sources and gave 17.0 s of RTL simulation for the eleven runs, with
        ``frames.hex`` and with the bench's own model, and their ``final.hex``
      - 1.2
      - first beat 40
-   * - ``test=traffic,seed=11``
-     - as seed 1
-     - 2.1
+   * - ``test=traffic,seed=11,icv_error_mask=8124``
+     - as seed 1, with ``ICV_ERROR`` set on streams 2, 5, 8 and 15 (ECO 03)
+     - 6.6
      - first beat 34
-   * - ``test=next_missing_enable,seed=12``
+   * - ``test=next_missing_enable,seed=12,then=icv_error``
      - ``NEXT_MISSING_ENABLE``: reset value, 39 patterns read back with bits
        31:16 at 0, its neighbours, 8-bit and 16-bit accesses; ``irq`` from the
        ``NEXT_MISSING`` bit of each of the 16 streams, masked and enabled;
        both sources at once, each holding ``irq`` while the other is cleared
        or masked; a W1C of ``NEXT_MISSING`` at each of 24 core cycles into a
-       train of new events
-     - 1.8
+       train of new events; then, after a core reset, ``ICV_ERROR`` (ECO 03):
+       reset value and read-back; four marked streams (header lengths 14 and
+       255, both payload kinds) with every size of the last beat, 1,518 and
+       9,600 bytes, invalid descriptors and a disabled stream with the bit;
+       shortest frames of a marked and a clear stream back to back in three
+       rounds; a switchover, next-missing and exhaustion with the bit set; the
+       core reset in mid-traffic; a ``CTRL`` write that flips ``ICV_ERROR`` at
+       each of 20 core cycles into a train of 12 descriptors, every other
+       write flipping PRBS as well; four writes of another stream's bit among
+       two streams' descriptors; a write while 1,518-byte frames wait behind a
+       paused sink
+     - 9.8
      - first beat 40
-
-The ``NEXT_MISSING_ENABLE`` sections of the reset runs and the
-``next_missing_enable`` run belong to ECO 01 and run on its sources. There all
-twelve runs passed in Verilator, in 0.5 to 4.8 s each (the reset runs 2.7, 3.7
-and 1.2 s, ``next_missing_enable`` 1.8 s), and all twelve passed in the
-four-state simulator with its seed 1. On the release RTL the three reset runs
-and ``next_missing_enable`` fail in the new sections, where
-``NEXT_MISSING_ENABLE`` reads 0 and ``irq`` does not rise.
+The sign-off allows twelve runs, so ECO 03's checks ride on two runs that
+the bench had: seed 11 repeats the traffic of seed 1 with ``ICV_ERROR`` set on
+four streams, and seed 12, after ``NEXT_MISSING_ENABLE``'s checks, resets the
+core (``+then=icv_error``) and runs the ``icv_error`` test, which holds the
+register, lengths, interleave, switchover and core-reset checks and then the
+``CTRL`` write against descriptors in flight (``icv_error_change``). All twelve
+runs passed in Verilator on ECO 03's sources, one after another from a script
+rather than ``make bench``; the times of seeds 11 and 12 above are from that
+script under other work on the machine. On the sources before ECO 03 the ECO's checks fail
+at their first marked frame or ``CTRL`` read-back.
+
+In ``icv_error_change`` the writes at offset 1 and at offsets 3 to 12 fell
+inside their train, with 11 down to 1 of its 12 frames before the new value.
+At offsets 0 and 2 every frame came before it, and from offset 13 on none did.
+The run fails when fewer than 8 of its 20 writes fall inside a train. Of the 12
+frames accepted behind the paused sink before the write, the first 10 kept the
+old value and the last two carried the new one. The interface allows this for
+descriptors that enter the context pipeline after the write, and the bench
+allows it for the last six descriptors accepted. Where those two waited was not
+looked at.
 
 Design review findings
 ----------------------
@@ -326,7 +367,10 @@ entry of ``design.json``.
 
 ``+trace`` prints every accepted descriptor, every frame and the outcomes kept.
 ``+frames=N`` changes the length of the workload, and ``+limit_ns=T`` the
-watchdog (2 ms of simulated time by default).
+watchdog (2 ms of simulated time by default). ``+icv_error_mask=HEX`` sets
+``ICV_ERROR`` in every ``CTRL`` write of the streams whose bits are set, so that
+a run written before the bit repeats its checks on marked frames. Such a run
+fails when no marked frame comes out.
 
 Five round units
 ----------------
@@ -523,6 +567,61 @@ one of the eleven runs gave the same value on every output at every
 from Verilator's random start. A frame directly after a core reset in
 mid-frame, which ``core_reset`` and ``cases`` both send, is among them.
 
+ECO 03 mutants
+~~~~~~~~~~~~~~
+
+Each mutant was applied by hand to a scratch copy of the ECO 03 RTL, and the
+two runs that carry ECO 03's checks (seed 11 with its mask, seed 12 with
+``icv_error`` after it) were run on it in Verilator with the present bench.
+Every mutant fails at least one of them. The first failures below were read
+in an earlier arrangement of the same checks as four runs of their own.
+
+.. list-table::
+   :header-rows: 1
+
+   * - mutant
+     - effect
+     - runs that fail
+     - first failure
+   * - ``beat_aligner``, ``icv_marked`` equal to ``icv``
+     - the bit never inverts
+     - both
+     - the first marked frame, last byte 0xc7 where 0xc6 is expected
+   * - ``beat_aligner``, bit 7 of the last octet inverted instead of bit 0
+     - wrong bit
+     - both
+     - the first marked frame, last byte 0x47 where 0xc6 is expected
+   * - ``beat_aligner``, bit 0 of the octet before the last inverted
+     - wrong octet
+     - both
+     - the first marked frame, byte 44 of 46 reads 0xa0 where 0xa1 is expected
+   * - ``beat_aligner``, the mark of each frame taken from the frame before
+     - wrong frame marked
+     - both
+     - ``icv_error``: the first marked frame leaves unmarked, then an unmarked
+       frame of stream 4 leaves marked
+   * - ``frame_builder``, the bit read from the stream table when the frame
+       leaves the frame FIFO instead of from the descriptor's snapshot
+     - bit taken late
+     - seed 12 only
+     - the second frame of the train at offset 1 carries the new value, where
+       the ECO 03 RTL gives it from the twelfth
+   * - ``sa_context``, the bit kept through the core reset
+     - reset does not clear the bit
+     - seed 12 only
+     - ``CTRL`` of each stream that had the bit reads 0x00000004 after the
+       core reset
+   * - ``core_regs``, ``CTRL`` bit 2 read as 0
+     - no read-back
+     - seed 12 only
+     - ``CTRL`` of stream 9 reads 0x0 after a write of 0x4
+
+The late-sampling mutant passes seed 11's run and the first part of seed
+12's ``icv_error`` test, because they change the bit only while the stream has
+no frame in flight; the ``CTRL`` writes into trains of descriptors catch it. After the core reset the cleared bit shows only in the
+``CTRL`` read, because a stream is enabled again by a ``CTRL`` write, which
+writes the bit as well.
+
 Open items
 ----------
 
@@ -553,6 +652,15 @@ Open items
 * The sweep of every stream through AN 0 to AN 3 uses one key for each AN on
   all sixteen streams, so a mix-up of round keys between two streams on the
   same AN is left to the other installs, which each stage a key of their own.
+* The bench lets a ``CTRL`` write take effect before any of the last 6
+  descriptors accepted ahead of its address phase, so a design that takes
+  ``ICV_ERROR`` a few descriptors after they enter the context pipeline
+  passes. Taking it at the frame builder's frame FIFO was caught.
+* The same-snapshot rule for ``ICV_ERROR`` is checked against PRBS only. No
+  write among descriptors changes the header length or the enable together
+  with the bit.
+* The ECO 03 runs were not run in the four-state simulator, in ``make
+  bench-five`` or on a netlist.
 * Verilator starts the design from zeros unless sign-off's random start is
   used; ``both_resets`` drives random inputs and reset levels, but the random
   state of the flops comes only from sign-off's gate-level runs.
--- a/tb/kasai_msg_tb.sv
+++ b/tb/kasai_msg_tb.sv
@@ -118,6 +118,10 @@ module kasai_msg_tb;
   int    workload_frames = 150;
   bit    monitor_enabled = 1;
 
+  // streams whose every CTRL write also sets ICV_ERROR, so that a run written before the bit
+  // repeats its checks on marked frames
+  bit [15:0] icv_error_mask = 0;
+
   longint unsigned cycle = 0;
 
   function automatic int random_range(int low, int high);
@@ -552,8 +556,8 @@ module kasai_msg_tb;
 
   // stream set-up
 
-  task automatic do_write_ctrl(int stream, bit enable, bit prbs, int header_length, int an);
-    bit [31:0] value = {14'b0, 2'(an), 8'(header_length), 6'b0, prbs, enable};
+  task automatic do_write_ctrl(int stream, bit enable, bit prbs, int header_length, int an, bit icv_error = 0);
+    bit [31:0] value = {14'b0, 2'(an), 8'(header_length), 5'b0, icv_error | icv_error_mask[stream], prbs, enable};
     int id = sb.create_event(EVENT_CTRL, stream, an, 64'(value), 0);
     do_reg_write(stream_address(stream, STREAM_CTRL), value, id);
     ctrl_shadow[stream] = value;
@@ -561,7 +565,7 @@ module kasai_msg_tb;
 
   task automatic do_set_enable(int stream, bit enable);
     bit [31:0] value = ctrl_shadow[stream];
-    do_write_ctrl(stream, enable, value[1], value[15:8], value[17:16]);
+    do_write_ctrl(stream, enable, value[1], value[15:8], value[17:16], value[2]);
   endtask
 
   task automatic do_write_threshold(int stream, bit [63:0] value);
@@ -941,7 +945,7 @@ module kasai_msg_tb;
         OP_REG_WRITE:         do_reg_write(16'(op_a), 32'(op_v), op_b);
         OP_REG_READ:          begin do_reg_read(16'(op_a), data); op_result = 64'(data); end
         OP_REG_CHECK:         do_reg_check(op_text, 16'(op_a), 32'(op_v), 32'(op_w));
-        OP_WRITE_CTRL:        do_write_ctrl(op_a, op_b[0], op_c[0], op_d, op_e);
+        OP_WRITE_CTRL:        do_write_ctrl(op_a, op_b[0], op_c[0], op_d, op_e, op_v[0]);
         OP_SET_ENABLE:        do_set_enable(op_a, op_b[0]);
         OP_WRITE_THRESHOLD:   do_write_threshold(op_a, op_v);
         OP_WRITE_PN:          do_write_pn(op_a, op_b, op_v);
@@ -980,8 +984,8 @@ module kasai_msg_tb;
     op(OP_REG_CHECK, int'(address), 0, 0, 0, 0, 64'(expected), 64'(mask), what);
   endtask
 
-  task automatic write_ctrl(int stream, bit enable, bit prbs, int header_length, int an);
-    op(OP_WRITE_CTRL, stream, int'(enable), int'(prbs), header_length, an);
+  task automatic write_ctrl(int stream, bit enable, bit prbs, int header_length, int an, bit icv_error = 0);
+    op(OP_WRITE_CTRL, stream, int'(enable), int'(prbs), header_length, an, 64'(icv_error));
   endtask
 
   task automatic set_enable(int stream, bit enable);
@@ -2292,7 +2296,7 @@ module kasai_msg_tb;
     if (address >= 16'h1000 && address < 16'h1400) begin
       int stream = (address - 16'h1000) >> 6;
       bit [5:0] offset = address[5:0];
-      if (offset == 6'h00) write_ctrl(stream, data[0], data[1], data[15:8], data[17:16]);
+      if (offset == 6'h00) write_ctrl(stream, data[0], data[1], data[15:8], data[17:16], data[2]);
       else if (offset == 6'h08 || offset == 6'h10 || (offset >= 6'h20 && offset[2] == 0)) held_low = data;
       else if (offset == 6'h0c) write_threshold(stream, {data, held_low});
       else if (offset == 6'h14) write_sci(stream, {data, held_low});
@@ -2403,6 +2407,345 @@ module kasai_msg_tb;
     end
   endtask
 
+  // ICV_ERROR
+
+  task automatic set_icv_error(int stream, bit value);
+    bit [31:0] control = ctrl_shadow[stream];
+    write_ctrl(stream, control[0], control[1], control[15:8], control[17:16], value);
+  endtask
+
+  // a CTRL read at rest, against every open outcome
+  task automatic check_ctrl(int stream);
+    bit [31:0] value;
+    drain();
+    reg_read(stream_address(stream, STREAM_CTRL), value);
+    sb.observe($sformatf("CTRL of stream %0d", stream), OBS_CTRL, stream, 0, 64'(value), 64'h3_ff07);
+    if ((value & 32'hfffc_00f8) != 0) fail($sformatf("CTRL of stream %0d read 0x%08h, with bits outside its fields set", stream, value));
+  endtask
+
+  // the stream's frames from 'first' on must carry the old value and then the new one, never the
+  // old one again; returns the number of frames before the first new one
+  function automatic int icv_error_switch(int stream, int first, bit old_value, string what);
+    int seen = 0;
+    int switched = -1;
+    for (int i = first; i < sb.matched_frames.size(); i++) begin
+      if (sb.matched_frames[i].stream != 4'(stream)) continue;
+      if (sb.matched_frames[i].icv_error != old_value && switched < 0) switched = seen;
+      else if (sb.matched_frames[i].icv_error == old_value && switched >= 0) begin
+        fail($sformatf("%s: frame %0d of stream %0d has ICV_ERROR %0d after frame %0d had %0d",
+                       what, seen, stream, old_value, switched, !old_value));
+        return switched;
+      end
+      seen++;
+    end
+    return switched < 0 ? seen : switched;
+  endfunction
+
+  // frames of the stream from 'first' on, by AN and mark
+  function automatic void count_marks(int stream, int first, output int marked[4], output int clean[4]);
+    for (int an = 0; an < 4; an++) begin
+      marked[an] = 0;
+      clean[an] = 0;
+    end
+    for (int i = first; i < sb.matched_frames.size(); i++)
+      if (sb.matched_frames[i].stream == 4'(stream)) begin
+        if (sb.matched_frames[i].icv_error) marked[sb.matched_frames[i].an]++;
+        else clean[sb.matched_frames[i].an]++;
+      end
+  endfunction
+
+  task automatic icv_error_registers();
+    bit [31:0] patterns[$] = '{32'h0000_0004, 32'h0000_0006, 32'h0000_ff04, 32'h0003_0e04, 32'h0002_ff02,
+                               32'hffff_fffe, 32'hffff_fffa, 32'h0001_1404, 32'h0000_0000};
+    for (int s = 0; s < 16; s++) reg_check($sformatf("CTRL of stream %0d after reset", s), stream_address(s, STREAM_CTRL), 32'h0);
+
+    // disabled stream: every field written, reserved bits included
+    write_ctrl(8, 0, 1, 40, 2, 1);
+    write_ctrl(10, 0, 1, 40, 2, 0);
+    foreach (patterns[k]) begin
+      bit [31:0] control = patterns[k];
+      reg_write(stream_address(9, STREAM_CTRL), control, sb.create_event(EVENT_CTRL, 9, control[17:16], 64'(control), 0));
+      ctrl_shadow[9] = control & 32'h0003_ff07;
+      check_ctrl(9);
+      reg_check("CTRL of stream 9", stream_address(9, STREAM_CTRL), control & 32'h0003_ff06);
+    end
+
+    // enabled stream: the bit alone, with AN kept from the last disabled write
+    write_ctrl(9, 0, 0, 14, 3, 1);
+    write_ctrl(9, 1, 0, 14, 0, 1);
+    reg_check("CTRL of stream 9 enabled with ICV_ERROR", stream_address(9, STREAM_CTRL), 32'h0003_0e05);
+    write_ctrl(9, 1, 1, 14, 0, 0);
+    reg_check("CTRL of stream 9 with ICV_ERROR cleared", stream_address(9, STREAM_CTRL), 32'h0003_0e03);
+    write_ctrl(9, 1, 1, 255, 0, 1);
+    reg_check("CTRL of stream 9 with ICV_ERROR set again", stream_address(9, STREAM_CTRL), 32'h0003_ff07);
+    write_ctrl(9, 0, 1, 255, 3, 1);
+    check_ctrl(9);
+    reg_check("STATE of stream 9", stream_address(9, STREAM_STATE), 32'h0000_0003);
+    reg_check("CTRL of stream 8", stream_address(8, STREAM_CTRL), 32'h0002_2806);
+    reg_check("CTRL of stream 10", stream_address(10, STREAM_CTRL), 32'h0002_2802);
+    for (int s = 0; s < 16; s++)
+      if (s < 8 || s > 10) reg_check($sformatf("CTRL of stream %0d", s), stream_address(s, STREAM_CTRL), 32'h0);
+
+    write_ctrl(8, 0, 1, 40, 2, 0);
+    reg_check("CTRL of stream 8 after ICV_ERROR was cleared", stream_address(8, STREAM_CTRL), 32'h0002_2802);
+    for (int s = 8; s <= 10; s++) write_ctrl(s, 0, 0, 0, 0, 0);
+    for (int s = 8; s <= 10; s++) check_ctrl(s);
+  endtask
+
+  // 14 and 255 header bytes, both payloads, every size of the last beat, up to 9,600 bytes
+  task automatic icv_error_lengths();
+    int streams[4] = '{0, 1, 14, 15};
+    int header_lengths[4] = '{14, 14, 255, 255};
+    int isolated[4] = '{2, 0, 0, 1};
+    int first_matched = sb.matched_frames.size();
+    int marked[4];
+    int clean[4];
+    for (int k = 0; k < 4; k++) begin
+      setup_stream(streams[k], header_lengths[k], k % 2, '1, 0, 4'b0001, 64'(k + 1) << 24);
+      write_ctrl(streams[k], 1, k % 2, header_lengths[k], 0, 1);
+    end
+    setup_stream(4, 14, 0, '1, 0, 4'b0001, 64'h5 << 24);
+    set_enable(4, 1);
+    write_ctrl(12, 0, 1, 14, 0, 1);
+    check_ctrl(0);
+    check_ctrl(15);
+    isolated_frames(0, 2, 14, 14);
+    isolated_frames(15, 1, 255, 255);
+
+    sink_mode = SINK_RANDOM;
+    sink_ready_percent = 60;
+    for (int k = 0; k < 4; k++) begin
+      int shortest = header_lengths[k];
+      for (int length = shortest; length < shortest + 16; length++) send(streams[k], length, $urandom % 2);
+      send(streams[k], 1518, 0);
+      send(streams[k], 9600, 0);
+      send(4, random_range(14, 80), 0);
+      // dropped: below the header length, above 9,600, and a disabled stream with the bit set
+      send(streams[k], shortest - 1, 0);
+      send(streams[k], 9601, 0);
+      send(12, 60, 0);
+    end
+    check_counters();
+    for (int k = 0; k < 4; k++) check_stream(streams[k], 4'b0001);
+    check_stream(4, 4'b0001);
+    for (int k = 0; k < 4; k++) begin
+      count_marks(streams[k], first_matched, marked, clean);
+      if (marked[0] != 18 + isolated[k] || clean[0] != 0)
+        fail($sformatf("stream %0d: %0d marked and %0d clean frames, expected %0d marked", streams[k], marked[0], clean[0],
+                       18 + isolated[k]));
+    end
+    count_marks(4, first_matched, marked, clean);
+    if (marked[0] != 0 || clean[0] != 4) fail($sformatf("stream 4: %0d marked and %0d clean frames, expected 4 clean", marked[0], clean[0]));
+    sink_mode = SINK_READY;
+  endtask
+
+  // shortest frames of a marked and a clear stream back to back, so that they overlap in the frame builder
+  task automatic icv_error_interleave();
+    int first_matched;
+    int marked[4];
+    int clean[4];
+    for (int round = 0; round < 3; round++) begin
+      int set_stream = round == 1 ? 4 : 0;
+      int clear_stream = round == 1 ? 0 : 4;
+      first_matched = sb.matched_frames.size();
+      set_icv_error(set_stream, 1);
+      set_icv_error(clear_stream, 0);
+      sink_mode = round == 2 ? SINK_RANDOM : SINK_READY;
+      sink_ready_percent = 50;
+      for (int i = 0; i < 40; i++) begin
+        bit first_set = round == 2 ? 1'($urandom) : 1'(i % 2);
+        send(first_set ? set_stream : clear_stream, 14, 0);
+        send(first_set ? clear_stream : set_stream, 14, 0);
+      end
+      check_counters();
+      check_stream(0, 4'b0001);
+      check_stream(4, 4'b0001);
+      count_marks(set_stream, first_matched, marked, clean);
+      if (marked[0] != 40 || clean[0] != 0)
+        fail($sformatf("round %0d: stream %0d sent %0d marked and %0d clean frames, expected 40 marked", round, set_stream, marked[0], clean[0]));
+      count_marks(clear_stream, first_matched, marked, clean);
+      if (marked[0] != 0 || clean[0] != 40)
+        fail($sformatf("round %0d: stream %0d sent %0d marked and %0d clean frames, expected 40 clean", round, clear_stream, marked[0], clean[0]));
+    end
+    sink_mode = SINK_READY;
+    set_icv_error(4, 0);
+  endtask
+
+  // a marked stream across its threshold, into next-missing and then exhaustion
+  task automatic icv_error_switchover();
+    bit [63:0] first = 64'(random_range(1, 1 << 20)) << 12;
+    int first_matched;
+    int marked[4];
+    int clean[4];
+    setup_stream(5, 14, 1, first + 64'd3, 0, 4'b0011, first);
+    write_ctrl(5, 1, 1, 14, 0, 1);
+    set_rekey_enable(16'h0020);
+    first_matched = sb.matched_frames.size();
+    for (int i = 0; i < 8; i++) begin
+      send(5, random_range(14, 40), 0);
+      if (i % 3 == 0) send(4, 14, 0);
+    end
+    check_stream(5, 4'b0011);
+    check_counters();
+    count_marks(5, first_matched, marked, clean);
+    if (marked[0] != 4 || marked[1] != 4 || clean[0] + clean[1] != 0)
+      fail($sformatf("stream 5 across its switchover: %0d and %0d marked frames on AN 0 and AN 1, %0d clean, expected 4, 4 and 0",
+                     marked[0], marked[1], clean[0] + clean[1]));
+    reg_check("REKEY_PENDING after the switchover of stream 5", ADDR_REKEY_PENDING, 32'h0000_0020);
+    reg_check("STATE of stream 5 after its switchover", stream_address(5, STREAM_STATE), 32'h0000_0001);
+    reg_check("CTRL of stream 5 after its switchover", stream_address(5, STREAM_CTRL), 32'h0001_0e07);
+    clear_pending(16'hffff, 16'hffff);
+
+    // AN 1 past the threshold with no next association, then its last two PNs and three exhausted drops
+    write_pn(5, 1, '1 - 64'd1);
+    for (int i = 0; i < 5; i++) send(5, random_range(14, 40), 0);
+    send(4, 14, 0);
+    check_stream(5, 4'b0011);
+    check_counters();
+    count_marks(5, first_matched, marked, clean);
+    if (marked[1] != 6 || clean[1] != 0)
+      fail($sformatf("stream 5 on AN 1: %0d marked and %0d clean frames, expected 6 marked", marked[1], clean[1]));
+    reg_check("NEXT_MISSING with stream 5 past its threshold", ADDR_NEXT_MISSING, 32'h0000_0020);
+    reg_check("DROP_EXHAUSTED", ADDR_DROP_EXHAUSTED, 32'd3);
+    clear_pending(16'hffff, 16'hffff);
+    set_rekey_enable(16'h0000);
+  endtask
+
+  // the core reset clears the bit; the frames after it are clean until the bit is written again
+  task automatic icv_error_core_reset();
+    int streams[$] = '{0, 4};
+    int first_matched;
+    int marked[4];
+    int clean[4];
+    set_icv_error(0, 1);
+    set_icv_error(4, 1);
+    check_ctrl(0);
+    core_reset_in_traffic(streams, SINK_RANDOM);
+    for (int s = 0; s < 16; s++) reg_check($sformatf("CTRL of stream %0d after the core reset", s), stream_address(s, STREAM_CTRL), 32'h0);
+    sink_mode = SINK_READY;
+    foreach (streams[k]) begin
+      write_ctrl(streams[k], 0, 0, 14, 0);
+      write_threshold(streams[k], '1);
+      resync_pn(streams[k]);
+      set_enable(streams[k], 1);
+    end
+    check_ctrl(0);
+    first_matched = sb.matched_frames.size();
+    random_traffic(streams, 30, 1, 0);
+    check_counters();
+    count_marks(0, first_matched, marked, clean);
+    if (marked[0] != 0) fail($sformatf("stream 0 sent %0d marked frames after the core reset", marked[0]));
+    count_marks(4, first_matched, marked, clean);
+    if (marked[0] != 0) fail($sformatf("stream 4 sent %0d marked frames after the core reset", marked[0]));
+
+    first_matched = sb.matched_frames.size();
+    set_icv_error(4, 1);
+    for (int i = 0; i < 10; i++) send(i % 2 ? 4 : 0, 14, 0);
+    check_counters();
+    count_marks(4, first_matched, marked, clean);
+    if (marked[0] != 5 || clean[0] != 0) fail($sformatf("stream 4 sent %0d marked and %0d clean frames after the bit was set again", marked[0], clean[0]));
+  endtask
+
+  task automatic run_icv_error();
+    icv_error_registers();
+    icv_error_lengths();
+    icv_error_interleave();
+    icv_error_switchover();
+    icv_error_core_reset();
+  endtask
+
+  // a CTRL write among back-to-back descriptors of one stream. With 'with_prbs' it also flips PRBS,
+  // which must come from the same snapshot as the bit.
+  task automatic icv_error_write_in_train(int stream, int offset, int count, bit with_prbs, output int kept_old, output int train_frames);
+    bit [31:0] control = ctrl_shadow[stream];
+    int first_matched = sb.matched_frames.size();
+    bit prbs = with_prbs ? !control[1] : control[1];
+    fabric_step();
+    fork
+      begin
+        core_wait(offset);
+        for (int i = 0; i < count; i++) send(stream, random_range(14, 30), 0);
+      end
+      write_ctrl(stream, 1, prbs, control[15:8], control[17:16], !control[2]);
+    join
+    check_stream(stream, 4'b0001);
+    kept_old = icv_error_switch(stream, first_matched, control[2], $sformatf("CTRL write at offset %0d", offset));
+    train_frames = sb.matched_frames.size() - first_matched;
+  endtask
+
+  task automatic run_icv_error_change();
+    int within_train = 0;
+    int kept_old;
+    int train_frames;
+    int first_matched;
+    int first_descriptor;
+    int queued;
+    int frames_of_six;
+    int changes;
+    bit last;
+    bit old_value;
+    string spread = "";
+    setup_stream(3, 14, 0, '1, 0, 4'b0001, 64'h100);
+    setup_stream(6, 22, 1, '1, 0, 4'b0001, 64'h200);
+    set_enable(3, 1);
+    write_ctrl(6, 1, 1, 22, 0, 1);
+    isolated_frames(3, 2, 14, 40);
+
+    // one write at each offset into a train
+    for (int offset = 0; offset < 20; offset++) begin
+      icv_error_write_in_train(3, offset, 12, offset % 2, kept_old, train_frames);
+      spread = {spread, $sformatf(" %0d", kept_old)};
+      if (kept_old > 0 && kept_old < train_frames) within_train++;
+    end
+    $display("BENCH icv_error_change: frames before the new value, by offset:%s", spread);
+    if (within_train < 8) fail($sformatf("only %0d of 20 CTRL writes fell inside their train of descriptors", within_train));
+    check_counters();
+
+    // four writes of stream 6's bit among both streams' descriptors
+    first_matched = sb.matched_frames.size();
+    for (int i = 0; i < 60; i++) begin
+      if (i % 3 == 0) send(6, 22, 0);
+      else send(3, 14 + 8 * (i % 3), 0);
+    end
+    core_wait(random_range(10, 40));
+    for (int k = 0; k < 4; k++) begin
+      set_icv_error(6, !ctrl_shadow[6][2]);
+      core_wait(random_range(0, 30));
+    end
+    check_stream(3, 4'b0001);
+    check_stream(6, 4'b0001);
+    check_counters();
+    void'(icv_error_switch(3, first_matched, ctrl_shadow[3][2], "stream 3 beside writes of stream 6"));
+    frames_of_six = 0;
+    changes = 0;
+    for (int i = first_matched; i < sb.matched_frames.size(); i++)
+      if (sb.matched_frames[i].stream == 4'd6) begin
+        if (frames_of_six > 0 && sb.matched_frames[i].icv_error != last) changes++;
+        last = sb.matched_frames[i].icv_error;
+        frames_of_six++;
+      end
+    $display("BENCH icv_error_change: stream 6 changed ICV_ERROR %0d times over its %0d frames and four writes", changes, frames_of_six);
+    if (changes > 4) fail($sformatf("stream 6 changed ICV_ERROR %0d times over four writes", changes));
+
+    // frames queued behind a paused sink were admitted long before the write, so they keep the old value
+    sink_mode = SINK_PAUSED;
+    first_matched = sb.matched_frames.size();
+    first_descriptor = sb.accepted_count;
+    for (int i = 0; i < 30; i++) send(3, 1518, 0);
+    core_wait(600);
+    if (feed_data.size() == 0) fail("the block took 30 long frames behind a paused sink");
+    queued = sb.accepted_count - first_descriptor;
+    old_value = ctrl_shadow[3][2];
+    write_ctrl(3, 1, !ctrl_shadow[3][1], 14, 0, !old_value);
+    sink_mode = SINK_READY;
+    check_stream(3, 4'b0001);
+    check_counters();
+    kept_old = icv_error_switch(3, first_matched, old_value, "frames queued behind a paused sink");
+    $display("BENCH icv_error_change: %0d frames queued at the write, %0d kept the old value", queued, kept_old);
+    if (kept_old + EVENT_REACH_DESCRIPTORS < queued)
+      fail($sformatf("only %0d of %0d frames queued before the write kept the old ICV_ERROR", kept_old, queued));
+  endtask
+
   // start, run and verdict
 
   task automatic start_block();
@@ -2426,6 +2769,8 @@ module kasai_msg_tb;
       fail($sformatf("CONFIG 0x%08h, expected %0d round units", value, expected_round_units));
   endtask
 
+  string then_name;
+
   initial begin
     real period_arg;
     int units_arg;
@@ -2434,12 +2779,14 @@ module kasai_msg_tb;
     if ($value$plusargs("period_ns=%f", period_arg)) core_period_ns = period_arg;
     if ($value$plusargs("round_units=%d", units_arg)) expected_round_units = units_arg;
     void'($value$plusargs("frames=%d", workload_frames));
+    void'($value$plusargs("icv_error_mask=%h", icv_error_mask));
     void'($urandom(seed));
     fabric_phase_ns = 0.1 + 2.3 * real'($urandom % 1000) / 1000.0;
     sb = new(test_name);
     sb.trace = $test$plusargs("trace");
     check_cipher();
     $display("BENCH %s seed %0d: core period %.6f ns, fabric phase %.3f ns", test_name, seed, core_period_ns, fabric_phase_ns);
+    if (icv_error_mask != 0) $display("BENCH ICV_ERROR set in every CTRL write of streams 0x%04h", icv_error_mask);
 
     if (test_name != "both_resets") start_block();
     case (test_name)
@@ -2454,8 +2801,25 @@ module kasai_msg_tb;
       "workload":     run_workload();
       "cases":        run_cases();
       "next_missing_enable": run_next_missing_enable();
+      "icv_error":    begin run_icv_error(); run_icv_error_change(); end
+      "icv_error_change": run_icv_error_change();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
+
+    // a second test after a core reset, so that the sign-off's budget of runs holds the ECO's tests
+    if ($value$plusargs("then=%s", then_name)) begin
+      drain();
+      $display("BENCH %s seed %0d: then %s after a core reset", test_name, seed, then_name);
+      assert_core_reset();
+      #(RESET_NS);
+      release_core_reset();
+      first_access_after_core_reset();
+      wait_core_running();
+      case (then_name)
+        "icv_error": begin run_icv_error(); run_icv_error_change(); end
+        default:     fail($sformatf("no run named %s", then_name));
+      endcase
+    end
     finish_run();
   end
 
@@ -2469,6 +2833,12 @@ module kasai_msg_tb;
     $display("BENCH %s: %0d frames checked, %0d descriptors, %0d latency samples, %0d core cycles",
              test_name, sb.frames_checked, sb.accepted_count, sb.latency_samples, cycle);
     if (sb.frames_checked == 0) fail("no frame checked");
+    begin
+      int marked = 0;
+      foreach (sb.matched_frames[i]) marked += int'(sb.matched_frames[i].icv_error);
+      if (marked > 0) $display("BENCH %s: %0d of the frames with ICV_ERROR", test_name, marked);
+      if (icv_error_mask != 0 && marked == 0) fail("ICV_ERROR set on streams that sent no frame");
+    end
     finished = 1;
     if (sb.failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, sb.failures);
--- a/tb/kasai_tb_pkg.sv
+++ b/tb/kasai_tb_pkg.sv
@@ -19,6 +19,7 @@ package kasai_tb_pkg;
     bit [13:0] length;
     bit [31:0] seed;
     bit        prbs;
+    bit        icv_error;
     bit [7:0]  header_length;
     bit [31:0] key_id;
   } frame_params_t;
@@ -232,6 +233,7 @@ package kasai_tb_pkg;
     frame = aad;
     foreach (cipher[i]) frame.push_back(cipher[i]);
     for (int i = 0; i < 16; i++) frame.push_back(tag[127 - 8 * i -: 8]);
+    if (f.icv_error) frame[frame.size() - 1] ^= 8'h01;
   endfunction
 
   // context rules
@@ -239,6 +241,7 @@ package kasai_tb_pkg;
   class context_model;
     bit        enable[16];
     bit        prbs[16];
+    bit        icv_error[16];
     bit [7:0]  header_length[16];
     bit [1:0]  current_an[16];
     bit        next_ready[16];
@@ -260,6 +263,7 @@ package kasai_tb_pkg;
       context_model other = new;
       other.enable = enable;
       other.prbs = prbs;
+      other.icv_error = icv_error;
       other.header_length = header_length;
       other.current_an = current_an;
       other.next_ready = next_ready;
@@ -284,6 +288,7 @@ package kasai_tb_pkg;
       for (int s = 0; s < 16; s++) begin
         enable[s] = 0;
         prbs[s] = 0;
+        icv_error[s] = 0;
         header_length[s] = 0;
         current_an[s] = 0;
         next_ready[s] = 0;
@@ -302,7 +307,7 @@ package kasai_tb_pkg;
       /*verilator no_inline_task*/
       bit [63:0] hash = 64'hcbf2_9ce4_8422_2325;
       for (int s = 0; s < 16; s++) begin
-        hash = (hash ^ {enable[s], prbs[s], next_ready[s], current_an[s], header_length[s]}) * 64'h100_0000_01b3;
+        hash = (hash ^ {icv_error[s], enable[s], prbs[s], next_ready[s], current_an[s], header_length[s]}) * 64'h100_0000_01b3;
         hash = (hash ^ threshold[s]) * 64'h100_0000_01b3;
       end
       for (int i = 0; i < 64; i++) begin
@@ -336,6 +341,7 @@ package kasai_tb_pkg;
           end
           enable[s] = e.value[0];
           prbs[s] = e.value[1];
+          icv_error[s] = e.value[2];
           header_length[s] = e.value[15:8];
           phase[id] = 3;
         end
@@ -420,6 +426,7 @@ package kasai_tb_pkg;
       frame.length = descriptor[17:4];
       frame.seed = descriptor[63:32];
       frame.prbs = prbs[s];
+      frame.icv_error = icv_error[s];
       frame.header_length = header_length[s];
       frame.key_id = key_id[{descriptor[3:0], an}];
       return 1;
@@ -463,6 +470,7 @@ package kasai_tb_pkg;
     bit              deferred_rejected[$];
     bit              used_pn[bit [95:0]];
     int              frames_checked;
+    frame_params_t   matched_frames[$];
     int              frames_seen_since_write;
     longint          worst_first_beat;
     int              latency_samples;
@@ -716,6 +724,7 @@ package kasai_tb_pkg;
         if (used_pn.exists({f.key_id, f.pn}))
           fail($sformatf("PN 0x%016h sent twice under key %0d (stream %0d AN %0d)", f.pn, f.key_id, f.stream, f.an));
         used_pn[{f.key_id, f.pn}] = 1;
+        matched_frames.push_back(f);
       end
       frames_checked++;
       frames_seen_since_write++;
@@ -789,7 +798,8 @@ package kasai_tb_pkg;
         OBS_DROP_INVALID:   return 64'(h.drop_invalid);
         OBS_DROP_EXHAUSTED: return 64'(h.drop_exhausted);
         OBS_THRESHOLD:      return h.threshold[stream];
-        OBS_CTRL:           return 64'({h.header_length[stream], 6'b0, h.prbs[stream], h.enable[stream]});
+        OBS_CTRL:           return 64'({h.current_an[stream], h.header_length[stream], 5'b0, h.icv_error[stream],
+                                         h.prbs[stream], h.enable[stream]});
         default:            return 0;
       endcase
     endfunction
