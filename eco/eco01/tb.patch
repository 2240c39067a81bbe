--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=both_resets +seed=8",
       "+test=workload +seed=9",
       "+test=cases +seed=10",
-      "+test=traffic +seed=11"
+      "+test=traffic +seed=11",
+      "+test=next_missing_enable +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -92,9 +92,16 @@
    * - ``FRAMES_SENT``, ``DROP_INVALID``, ``DROP_EXHAUSTED``,
        ``REKEY_PENDING``, ``NEXT_MISSING``, ``STATE`` and the PNs read at rest
      - all
-   * - ``irq`` equal to the enabled pending bits at rest, low during the fabric
-       reset and after the core reset
+   * - ``irq`` equal to the enabled ``REKEY_PENDING`` and ``NEXT_MISSING``
+       bits at rest, low during the fabric reset and after the core reset
      - all
+   * - ``NEXT_MISSING_ENABLE`` cleared by the core reset and kept by the
+       fabric reset, read or written in the first access after each reset,
+       and ``irq`` back from the kept bits after the fabric reset
+     - resets
+   * - ``irq`` high at every ``fabric_clk`` edge while a W1C of an enabled
+       ``NEXT_MISSING`` bit meets new events of its stream
+     - ``next_missing_enable``
    * - ``desc_ready`` and ``tx_tvalid`` low from the fifth ``core_clk`` edge
        after ``core_rst_n`` falls until it rises, ``desc_ready`` low until the
        fifth edge after it rises
@@ -182,18 +189,21 @@
      - first beat 40
    * - ``test=core_reset,seed=6``
      - R6: the core reset in mid-traffic three times, then at each of 40 core
-       cycles of a PN write, a PN read and a register read
+       cycles of a PN write, a PN read and a register read; then twice in
+       mid-traffic with ``NEXT_MISSING_ENABLE`` and ``irq`` set
      - 2.0
      - first beat 39
    * - ``test=fabric_reset,seed=7``
      - R6: the fabric reset in mid-traffic three times, then at each of 20
-       fabric cycles of a PN write and a PN read, with traffic running
+       fabric cycles of a PN write and a PN read, with traffic running; then
+       twice in mid-traffic with ``NEXT_MISSING_ENABLE`` and ``irq`` set
      - 1.6
      - first beat 34
    * - ``test=both_resets,seed=8``
      - R6: both resets at 100 ns from random inputs and reset levels, the core
        reset alone from random inputs, both together at each of 16 fabric
-       cycles of a read
+       cycles of a read; then with ``NEXT_MISSING_ENABLE`` and ``irq`` set,
+       both together twice and each reset alone
      - 0.5
      - first beat 38
    * - ``test=workload,seed=9``
@@ -211,6 +221,23 @@
      - as seed 1
      - 2.1
      - first beat 34
+   * - ``test=next_missing_enable,seed=12``
+     - ``NEXT_MISSING_ENABLE``: reset value, 39 patterns read back with bits
+       31:16 at 0, its neighbours, 8-bit and 16-bit accesses; ``irq`` from the
+       ``NEXT_MISSING`` bit of each of the 16 streams, masked and enabled;
+       both sources at once, each holding ``irq`` while the other is cleared
+       or masked; a W1C of ``NEXT_MISSING`` at each of 24 core cycles into a
+       train of new events
+     - 1.8
+     - first beat 40
+
+The ``NEXT_MISSING_ENABLE`` sections of the reset runs and the
+``next_missing_enable`` run belong to ECO 01 and run on its sources. There all
+twelve runs passed in Verilator, in 0.5 to 4.8 s each (the reset runs 2.7, 3.7
+and 1.2 s, ``next_missing_enable`` 1.8 s), and all twelve passed in the
+four-state simulator with its seed 1. On the release RTL the three reset runs
+and ``next_missing_enable`` fail in the new sections, where
+``NEXT_MISSING_ENABLE`` reads 0 and ``irq`` does not rise.
 
 Design review findings
 ----------------------
@@ -507,7 +534,13 @@
   bounded (at least its value before the reset, at most one more for each
   discarded descriptor of the stream), since the ports do not show which
   discarded descriptors used one.
-* ``irq`` is compared at rest, after 16 fabric cycles, not cycle by cycle.
+* ``irq`` is compared at rest, after 16 fabric cycles, not cycle by cycle,
+  except during the W1C sweep of ``next_missing_enable``.
+* The W1C that meets a ``NEXT_MISSING`` event is placed among descriptors of
+  an exhausted association, which the block accepts in every cycle. Frames at
+  the threshold were accepted at most 14 in a row and then one in 16 cycles,
+  so a W1C among them may fall in a gap, where the bit is rightly cleared.
+  The rule is therefore not checked with frame events.
 * The windows in which a register write may meet a descriptor are wider than
   the design needs, so a write that takes effect a few cycles early or late is
   not caught.
--- a/tb/kasai_msg_tb.sv
+++ b/tb/kasai_msg_tb.sv
@@ -27,6 +27,7 @@
   localparam bit [15:0] ADDR_REKEY_PENDING = 16'h0010;
   localparam bit [15:0] ADDR_REKEY_ENABLE = 16'h0014;
   localparam bit [15:0] ADDR_NEXT_MISSING = 16'h0018;
+  localparam bit [15:0] ADDR_NEXT_MISSING_ENABLE = 16'h001c;
   localparam bit [15:0] ADDR_FRAMES_SENT = 16'h0020;
   localparam bit [15:0] ADDR_DROP_EXHAUSTED = 16'h0024;
   localparam bit [15:0] ADDR_DROP_INVALID = 16'h0028;
@@ -200,6 +201,7 @@
   bit     measuring = 0;
 
   bit [15:0] rekey_enable_shadow = 0;
+  bit [15:0] next_missing_enable_shadow = 0;
   bit [31:0] ctrl_shadow[16];
 
   // core side, once a cycle just after the edge
@@ -708,7 +710,7 @@
     end
     sb.flush_model();
     fabric_wait(16);
-    level = sb.expected_irq(rekey_enable_shadow);
+    level = sb.expected_irq(rekey_enable_shadow, next_missing_enable_shadow);
     if (level !== 1'bx && irq !== level) fail($sformatf("irq is %b, expected %b", irq, level));
   endtask
 
@@ -754,6 +756,11 @@
     rekey_enable_shadow = mask;
   endtask
 
+  task automatic do_set_next_missing_enable(bit [15:0] mask);
+    do_reg_write(ADDR_NEXT_MISSING_ENABLE, 32'(mask));
+    next_missing_enable_shadow = mask;
+  endtask
+
   // resets
 
   task automatic assert_core_reset();
@@ -802,6 +809,7 @@
     sb.deferred_install = {};
     sb.deferred_rejected = {};
     rekey_enable_shadow = 0;
+    next_missing_enable_shadow = 0;
     sb.frames_seen_since_write = 0;
     install_active = 0;
     for (int s = 0; s < 16; s++) ctrl_shadow[s] = 0;
@@ -890,6 +898,7 @@
   localparam int OP_SET_REKEY_ENABLE = 19;
   localparam int OP_WAIT_CORE_RUNNING = 20;
   localparam int OP_RESYNC_PN = 21;
+  localparam int OP_SET_NEXT_MISSING_ENABLE = 22;
 
   int        op_kind;
   int        op_a;
@@ -951,6 +960,7 @@
         OP_SET_REKEY_ENABLE:  do_set_rekey_enable(16'(op_a));
         OP_WAIT_CORE_RUNNING: do_wait_core_running();
         OP_RESYNC_PN:         do_resync_pn(op_a);
+        OP_SET_NEXT_MISSING_ENABLE: do_set_next_missing_enable(16'(op_a));
         default:              fail("unknown bench operation");
       endcase
       op_served++;
@@ -1042,6 +1052,10 @@
     op(OP_SET_REKEY_ENABLE, int'(mask));
   endtask
 
+  task automatic set_next_missing_enable(bit [15:0] mask);
+    op(OP_SET_NEXT_MISSING_ENABLE, int'(mask));
+  endtask
+
   task automatic wait_core_running();
     op(OP_WAIT_CORE_RUNNING);
   endtask
@@ -1588,6 +1602,31 @@
     if (sb.trace) $display("TRACE %0t read 0x%08h error %0d", $realtime, value, error);
   endtask
 
+  // first access after the core reset, to NEXT_MISSING_ENABLE
+  task automatic first_next_missing_enable_access(bit write, bit [15:0] mask);
+    bit [31:0] value;
+    bit error;
+    bit cut;
+    fabric_step();
+    ahb_transfer_now(write, ADDR_NEXT_MISSING_ENABLE, 32'(mask), 3'd2, -1, value, error, cut);
+    if (error) fail($sformatf("the first access after the core reset, a %s of NEXT_MISSING_ENABLE, ended with ERROR",
+                              write ? "write" : "read"));
+    else if (write) next_missing_enable_shadow = mask;
+    else if (value != 0) fail($sformatf("NEXT_MISSING_ENABLE read 0x%08h in the first access after the core reset", value));
+  endtask
+
+  task automatic first_fabric_write(input bit [15:0] address, input bit [31:0] data, output bit error);
+    bit [31:0] unused;
+    bit cut;
+    while (fabric_edge_count < fabric_reset_rise + FABRIC_RESET_CYCLES - 1) fabric_step();
+    ahb_transfer_now(1, address, data, 3'd2, -1, unused, error, cut);
+  endtask
+
+  task automatic irq_check(string what, bit level);
+    drain();
+    if (irq !== level) fail($sformatf("irq is %b %s, expected %b", irq, what, level));
+  endtask
+
   task automatic core_reset_in_traffic(int streams[$], int sink);
     sink_mode = sink;
     sink_ready_percent = 70;
@@ -1678,6 +1717,51 @@
     isolated_frames(2, 2, 14, 90);
     random_traffic(streams, 40, 1, 5);
     check_counters();
+
+    // NEXT_MISSING_ENABLE across the core reset
+    // a threshold of 0 makes every frame of stream 7 set its NEXT_MISSING bit
+    set_next_missing_enable(16'h8081);
+    write_threshold(7, 64'd0);
+    send(7, 22, 0);
+    irq_check("with NEXT_MISSING bit 7 enabled before the core reset", 1);
+    reg_check("NEXT_MISSING_ENABLE before the core reset", ADDR_NEXT_MISSING_ENABLE, 32'h0000_8081);
+    for (int round = 0; round < 2; round++) begin
+      sink_mode = SINK_RANDOM;
+      random_traffic(streams, 200, 1, 3);
+      core_wait(random_range(200, 1500));
+      assert_core_reset();
+      #(RESET_NS);
+      if (irq !== 1'b0) fail($sformatf("irq is %b at the end of a core reset, NEXT_MISSING_ENABLE set before it", irq));
+      release_core_reset();
+      first_next_missing_enable_access(round == 1, 16'h0080);
+      wait_core_running();
+      sink_mode = SINK_READY;
+      if (round == 0) begin
+        irq_check("after the core reset", 0);
+        reg_check("NEXT_MISSING after the core reset", ADDR_NEXT_MISSING, 32'h0);
+        restore_streams(streams);
+        write_threshold(7, 64'd0);
+        send(7, 22, 0);
+        irq_check("with NEXT_MISSING bit 7 set after the core reset cleared NEXT_MISSING_ENABLE", 0);
+        reg_check("NEXT_MISSING", ADDR_NEXT_MISSING, 32'h0000_0080);
+        reg_check("NEXT_MISSING_ENABLE", ADDR_NEXT_MISSING_ENABLE, 32'h0);
+        set_next_missing_enable(16'h0080);
+        irq_check("with NEXT_MISSING bit 7 enabled", 1);
+      end else begin
+        reg_check("NEXT_MISSING_ENABLE written in the first access after the core reset", ADDR_NEXT_MISSING_ENABLE, 32'h0000_0080);
+        irq_check("after the core reset", 0);
+        restore_streams(streams);
+        write_threshold(7, 64'd0);
+        send(7, 22, 0);
+        irq_check("with NEXT_MISSING bit 7 enabled by the first access after the core reset", 1);
+      end
+    end
+    clear_pending(16'h0000, 16'h0080);
+    irq_check("after NEXT_MISSING bit 7 was cleared", 0);
+    set_next_missing_enable(16'h0000);
+    write_threshold(7, '1);
+    random_traffic(streams, 30, 1, 5);
+    check_counters();
   endtask
 
   // fabric reset alone
@@ -1757,6 +1841,46 @@
     foreach (sb.hypotheses[k]) sb.hypotheses[k].pn[{4'd13, 2'd0}] = old_pn;
     check_counters();
     check_stream(2, 4'b0011);
+
+    // NEXT_MISSING_ENABLE across the fabric reset
+    clear_pending(16'hffff, 16'hffff);
+    set_rekey_enable(16'h0000);
+    set_next_missing_enable(16'h4080);
+    write_threshold(7, 64'd0);
+    send(7, 22, 0);
+    irq_check("with NEXT_MISSING bit 7 enabled before the fabric reset", 1);
+    sink_mode = SINK_RANDOM;
+    random_traffic(streams, 120, 1, 1);
+    core_wait(random_range(100, 1500));
+    fabric_step();
+    fabric_reset_pulse();
+    first_fabric_access(ADDR_NEXT_MISSING_ENABLE, value, error);
+    if (error || value != 32'h0000_4080)
+      fail($sformatf("NEXT_MISSING_ENABLE read 0x%08h (ERROR %0d) in the first access after the fabric reset", value, error));
+    fabric_wait(8);
+    if (irq !== 1'b1) fail($sformatf("irq is %b after the fabric reset, with NEXT_MISSING bit 7 still set and enabled", irq));
+    irq_check("after the fabric reset", 1);
+    reg_check("NEXT_MISSING after the fabric reset", ADDR_NEXT_MISSING, 32'h0000_0080);
+
+    // first access a write
+    random_traffic(streams, 120, 1, 1);
+    core_wait(random_range(100, 1500));
+    fabric_step();
+    fabric_reset_pulse();
+    first_fabric_write(ADDR_NEXT_MISSING_ENABLE, 32'h0000_4000, error);
+    if (error) fail("the first access after the fabric reset, a write of NEXT_MISSING_ENABLE, ended with ERROR");
+    next_missing_enable_shadow = 16'h4000;
+    sink_mode = SINK_READY;
+    irq_check("with NEXT_MISSING bit 7 masked by the first access after the fabric reset", 0);
+    reg_check("NEXT_MISSING_ENABLE written in the first access after the fabric reset", ADDR_NEXT_MISSING_ENABLE, 32'h0000_4000);
+    set_next_missing_enable(16'h0080);
+    irq_check("with NEXT_MISSING bit 7 enabled again", 1);
+    clear_pending(16'h0000, 16'h0080);
+    irq_check("after NEXT_MISSING bit 7 was cleared", 0);
+    set_next_missing_enable(16'h0000);
+    write_threshold(7, '1);
+    set_rekey_enable(16'h0004);
+    check_counters();
   endtask
 
   // both resets, from a random start and together
@@ -1856,6 +1980,244 @@
     isolated_frames(7, 2, 22, 90);
     random_traffic(streams, 40, 1, 3);
     check_counters();
+
+    // NEXT_MISSING_ENABLE across both resets together
+    for (int round = 0; round < 2; round++) begin
+      set_next_missing_enable(16'h0084);
+      write_threshold(7, 64'd0);
+      send(7, 22, 0);
+      irq_check("with NEXT_MISSING bit 7 enabled before both resets", 1);
+      random_traffic(streams, 100, 1, 3);
+      core_wait(random_range(100, 800));
+      fabric_step();
+      assert_core_reset();
+      set_fabric_reset(1);
+      #(RESET_NS);
+      set_fabric_reset(0);
+      release_core_reset();
+      if (round == 0) begin
+        first_fabric_access(ADDR_NEXT_MISSING_ENABLE, value, error);
+        if (error || value != 32'h0)
+          fail($sformatf("first access after both resets: NEXT_MISSING_ENABLE 0x%08h, ERROR %0d", value, error));
+      end else begin
+        first_fabric_write(ADDR_NEXT_MISSING_ENABLE, 32'h0000_0080, error);
+        if (error) fail("the first access after both resets, a write of NEXT_MISSING_ENABLE, ended with ERROR");
+        next_missing_enable_shadow = 16'h0080;
+      end
+      wait_core_running();
+      irq_check("after both resets", 0);
+      restore_streams(streams);
+      write_threshold(7, 64'd0);
+      send(7, 22, 0);
+      irq_check("with NEXT_MISSING bit 7 set after both resets", round);
+      reg_check("NEXT_MISSING_ENABLE after both resets", ADDR_NEXT_MISSING_ENABLE, round == 0 ? 32'h0 : 32'h0000_0080);
+      clear_pending(16'h0000, 16'hffff);
+    end
+
+    // each reset alone
+    set_next_missing_enable(16'h0080);
+    send(7, 22, 0);
+    irq_check("with NEXT_MISSING bit 7 enabled before the core reset", 1);
+    assert_core_reset();
+    #(RESET_NS);
+    if (irq !== 1'b0) fail($sformatf("irq is %b at the end of the core reset", irq));
+    release_core_reset();
+    first_next_missing_enable_access(0, 16'h0000);
+    wait_core_running();
+    restore_streams(streams);
+    write_threshold(7, 64'd0);
+    send(7, 22, 0);
+    irq_check("with NEXT_MISSING bit 7 set after the core reset", 0);
+    set_next_missing_enable(16'h0080);
+    irq_check("with NEXT_MISSING bit 7 enabled", 1);
+    fabric_step();
+    fabric_reset_pulse();
+    first_fabric_write(ADDR_NEXT_MISSING_ENABLE, 32'h0000_0000, error);
+    if (error) fail("the first access after the fabric reset, a write of NEXT_MISSING_ENABLE, ended with ERROR");
+    next_missing_enable_shadow = 16'h0000;
+    irq_check("with NEXT_MISSING_ENABLE cleared by the first access after the fabric reset", 0);
+    reg_check("NEXT_MISSING", ADDR_NEXT_MISSING, 32'h0000_0080);
+    set_next_missing_enable(16'h0080);
+    fabric_step();
+    fabric_reset_pulse();
+    first_fabric_access(ADDR_NEXT_MISSING_ENABLE, value, error);
+    if (error || value != 32'h0000_0080)
+      fail($sformatf("NEXT_MISSING_ENABLE read 0x%08h (ERROR %0d) in the first access after the fabric reset", value, error));
+    fabric_wait(8);
+    if (irq !== 1'b1) fail($sformatf("irq is %b after the fabric reset, with NEXT_MISSING bit 7 still set and enabled", irq));
+    clear_pending(16'h0000, 16'h0080);
+    irq_check("after NEXT_MISSING bit 7 was cleared", 0);
+    set_next_missing_enable(16'h0000);
+    write_threshold(7, '1);
+    random_traffic(streams, 30, 1, 3);
+    check_counters();
+  endtask
+
+  // irq watch
+  bit    irq_hold_watch = 0;
+  string irq_hold_what;
+
+  always @(posedge fabric_clk) begin
+    #(DRIVE_NS);
+    if (irq_hold_watch && irq !== 1'b1) begin
+      fail($sformatf("irq is %b %s", irq, irq_hold_what));
+      irq_hold_watch = 0;
+    end
+  end
+
+  // W1C among new events
+  task automatic next_missing_clear_in_train(int stream, int offset, int count);
+    bit [15:0] mask = 16'h1 << stream;
+    int id;
+    fabric_step();
+    irq_hold_what = $sformatf("during a W1C of NEXT_MISSING bit %0d among new events (offset %0d)", stream, offset);
+    irq_hold_watch = 1;
+    for (int i = 0; i < count; i++) send(stream, ctrl_shadow[stream][15:8], 0);
+    core_wait(offset);
+    id = sb.create_event(EVENT_CLEAR_MISSING, 0, 0, 64'(mask), 0);
+    reg_write(ADDR_NEXT_MISSING, 32'(mask), id);
+    wait_feed_empty();
+    fabric_wait(8);
+    irq_hold_watch = 0;
+    drain();
+    reg_check("NEXT_MISSING after a W1C among new events", ADDR_NEXT_MISSING, 32'(mask));
+  endtask
+
+  task automatic run_next_missing_enable();
+    bit [31:0] patterns[$] = '{32'hffff_ffff, 32'h5a5a_a5a5, 32'ha5a5_5a5a, 32'h0001_8001, 32'hffff_0000, 32'h0000_ffff};
+    bit [15:0] unmapped[4] = '{16'h000c, 16'h003c, 16'h009c, 16'h101c};
+    bit [63:0] threshold[16];
+    bit [31:0] value;
+    bit [31:0] unused;
+    bit error;
+    bit cut;
+
+    // reset value, read-back, neighbours
+    reg_check("NEXT_MISSING_ENABLE after reset", ADDR_NEXT_MISSING_ENABLE, 32'h0);
+    if (irq !== 1'b0) fail("irq high after reset");
+    for (int b = 0; b < 16; b++) patterns.push_back(32'h1 << b);
+    for (int b = 0; b < 16; b++) patterns.push_back(~(32'h1 << b));
+    patterns.push_back(32'h0);
+    set_rekey_enable(16'h3c69);
+    foreach (patterns[k]) begin
+      reg_write(ADDR_NEXT_MISSING_ENABLE, patterns[k]);
+      next_missing_enable_shadow = patterns[k][15:0];
+      reg_check("NEXT_MISSING_ENABLE", ADDR_NEXT_MISSING_ENABLE, {16'h0, patterns[k][15:0]});
+    end
+    reg_write(ADDR_NEXT_MISSING_ENABLE, 32'hffff_ffff);
+    next_missing_enable_shadow = 16'hffff;
+    reg_check("REKEY_ENABLE after a write of NEXT_MISSING_ENABLE", ADDR_REKEY_ENABLE, 32'h0000_3c69);
+    reg_check("NEXT_MISSING after a write of NEXT_MISSING_ENABLE", ADDR_NEXT_MISSING, 32'h0);
+    reg_check("REKEY_PENDING after a write of NEXT_MISSING_ENABLE", ADDR_REKEY_PENDING, 32'h0);
+    foreach (unmapped[k]) reg_check("an unmapped address beside NEXT_MISSING_ENABLE", unmapped[k], 32'h0);
+    set_rekey_enable(16'hc396);
+    reg_write(ADDR_NEXT_MISSING, 32'hffff_ffff, sb.create_event(EVENT_CLEAR_MISSING, 0, 0, 64'hffff, 0));
+    reg_write(ADDR_SSCI, 32'h0000_0000);
+    reg_write(16'h000c, 32'h0000_0000);
+    reg_check("NEXT_MISSING_ENABLE after writes of its neighbours", ADDR_NEXT_MISSING_ENABLE, 32'h0000_ffff);
+    fabric_step();
+    ahb_transfer_now(1, ADDR_NEXT_MISSING_ENABLE, 32'h0, 3'd0, -1, unused, error, cut);
+    if (!error) fail("an 8-bit write of NEXT_MISSING_ENABLE ended without ERROR");
+    fabric_step();
+    ahb_transfer_now(1, ADDR_NEXT_MISSING_ENABLE, 32'h0, 3'd1, -1, unused, error, cut);
+    if (!error) fail("a 16-bit write of NEXT_MISSING_ENABLE ended without ERROR");
+    fabric_step();
+    ahb_transfer_now(0, ADDR_NEXT_MISSING_ENABLE, 32'h0, 3'd1, -1, value, error, cut);
+    if (!error) fail("a 16-bit read of NEXT_MISSING_ENABLE ended without ERROR");
+    reg_check("NEXT_MISSING_ENABLE after writes of other sizes", ADDR_NEXT_MISSING_ENABLE, 32'h0000_ffff);
+    set_next_missing_enable(16'h0000);
+    set_rekey_enable(16'h0000);
+
+    // streams at their thresholds
+    for (int s = 0; s < 16; s++) begin
+      threshold[s] = 64'(s + 1) << 32;
+      setup_stream(s, 14 + 2 * (s % 3), s % 2, threshold[s], 0, 4'b0001, threshold[s]);
+      set_enable(s, 1);
+    end
+    isolated_frames(0, 2, 14, 60);
+    irq_check("with NEXT_MISSING bit 0 set and nothing enabled", 0);
+    reg_check("NEXT_MISSING after frames at the threshold", ADDR_NEXT_MISSING, 32'h0000_0001);
+    clear_pending(16'hffff, 16'hffff);
+    check_counters();
+
+    // each stream masked and enabled
+    for (int s = 0; s < 16; s++) begin
+      bit [15:0] mask = 16'h1 << s;
+      int header_length = 14 + 2 * (s % 3);
+      set_rekey_enable(mask);
+      set_next_missing_enable(~mask);
+      send(s, random_range(header_length, header_length + 40), 0);
+      irq_check($sformatf("with NEXT_MISSING bit %0d set and only the other bits enabled", s), 0);
+      reg_check("NEXT_MISSING", ADDR_NEXT_MISSING, 32'(mask));
+      reg_check("NEXT_MISSING_ENABLE", ADDR_NEXT_MISSING_ENABLE, {16'h0, ~mask});
+      set_rekey_enable(16'h0000);
+      set_next_missing_enable(mask);
+      irq_check($sformatf("with NEXT_MISSING bit %0d set and enabled", s), 1);
+      clear_pending(16'h0000, mask);
+      irq_check($sformatf("after NEXT_MISSING bit %0d was cleared", s), 0);
+      send(s, random_range(header_length, header_length + 40), 0);
+      irq_check($sformatf("after a new event of stream %0d with its bit enabled", s), 1);
+      set_next_missing_enable(16'h0000);
+      irq_check($sformatf("with NEXT_MISSING bit %0d masked again", s), 0);
+      clear_pending(16'h0000, mask);
+    end
+    check_counters();
+
+    // both sources at once
+    install(4, 1, new_key());
+    write_pn(4, 1, 64'h10);
+    set_rekey_enable(16'h0010);
+    set_next_missing_enable(16'h0200);
+    send(4, 20, 0);
+    irq_check("with REKEY_PENDING bit 4 alone", 1);
+    reg_check("REKEY_PENDING", ADDR_REKEY_PENDING, 32'h0000_0010);
+    reg_check("NEXT_MISSING", ADDR_NEXT_MISSING, 32'h0);
+    send(9, 14, 0);
+    irq_check("with both sources", 1);
+    clear_pending(16'h0000, 16'h0200);
+    irq_check("with REKEY_PENDING bit 4 after NEXT_MISSING bit 9 was cleared", 1);
+    send(9, 14, 0);
+    irq_check("with both sources", 1);
+    clear_pending(16'h0010, 16'h0000);
+    irq_check("with NEXT_MISSING bit 9 after REKEY_PENDING bit 4 was cleared", 1);
+    reg_check("REKEY_PENDING", ADDR_REKEY_PENDING, 32'h0);
+    reg_check("NEXT_MISSING", ADDR_NEXT_MISSING, 32'h0000_0200);
+
+    // each enable dropping
+    install(4, 2, new_key());
+    write_pn(4, 2, 64'h10);
+    write_pn(4, 1, threshold[4]);
+    send(4, 20, 0);
+    irq_check("with both sources", 1);
+    reg_check("REKEY_PENDING", ADDR_REKEY_PENDING, 32'h0000_0010);
+    check_stream(4, 4'b0110);
+    set_rekey_enable(16'h0000);
+    irq_check("with NEXT_MISSING bit 9 after REKEY_ENABLE was cleared", 1);
+    set_rekey_enable(16'h0010);
+    set_next_missing_enable(16'h0000);
+    irq_check("with REKEY_PENDING bit 4 after NEXT_MISSING_ENABLE was cleared", 1);
+    set_rekey_enable(16'h0000);
+    irq_check("with both enables cleared", 0);
+    set_rekey_enable(16'h0010);
+    set_next_missing_enable(16'h0200);
+    irq_check("with both sources enabled again", 1);
+    clear_pending(16'h0010, 16'h0200);
+    irq_check("after both bits were cleared", 0);
+    check_counters();
+
+    // W1C meeting an event
+    // descriptors of an exhausted association are taken in every cycle, unlike frames, so the W1C
+    // always lands on a cycle with an event of stream 11
+    write_pn(11, 0, 64'h0);
+    set_next_missing_enable(16'h0800);
+    send(11, 18, 0);
+    irq_check("with NEXT_MISSING bit 11 set", 1);
+    for (int offset = 0; offset < 24; offset++) next_missing_clear_in_train(11, offset, 120);
+    clear_pending(16'h0000, 16'h0800);
+    irq_check("after NEXT_MISSING bit 11 was cleared", 0);
+    set_next_missing_enable(16'h0000);
+    set_rekey_enable(16'h0000);
+    check_counters();
   endtask
 
   // sustained mix on eight streams, sink always ready
@@ -1949,6 +2311,7 @@
       install_active = 1;
       reg_write(ADDR_INSTALL, data, case_install);
     end else if (address == ADDR_REKEY_ENABLE) set_rekey_enable(data[15:0]);
+    else if (address == ADDR_NEXT_MISSING_ENABLE) set_next_missing_enable(data[15:0]);
     else if (address == ADDR_REKEY_PENDING) reg_write(address, data, sb.create_event(EVENT_CLEAR_REKEY, 0, 0, 64'(data), 0));
     else if (address == ADDR_NEXT_MISSING) reg_write(address, data, sb.create_event(EVENT_CLEAR_MISSING, 0, 0, 64'(data), 0));
     else if (address == ADDR_FRAMES_SENT) begin
@@ -2090,6 +2453,7 @@
       "both_resets":  run_both_resets();
       "workload":     run_workload();
       "cases":        run_cases();
+      "next_missing_enable": run_next_missing_enable();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
--- a/tb/kasai_tb_pkg.sv
+++ b/tb/kasai_tb_pkg.sv
@@ -807,11 +807,11 @@
       else hypotheses = kept;
     endfunction
 
-    function logic expected_irq(bit [15:0] rekey_enable_shadow);
+    function logic expected_irq(bit [15:0] rekey_enable_shadow, bit [15:0] missing_enable_shadow);
       bit any = 0;
       bit all = 1;
       foreach (hypotheses[k]) begin
-        bit level = |(hypotheses[k].rekey_pending & rekey_enable_shadow);
+        bit level = |(hypotheses[k].rekey_pending & rekey_enable_shadow) || |(hypotheses[k].next_missing & missing_enable_shadow);
         any |= level;
         all &= level;
       end
