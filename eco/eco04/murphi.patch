--- a/murphi/association.m
+++ b/murphi/association.m
@@ -1,15 +1,21 @@
 -- Association life cycle of one stream, as messages between software, the
 -- context unit, the key expander and the cipher ring.
 --
--- Sizes: one stream, four ANs, packet numbers of two bits (PN_MAX + 1 wraps to 0,
--- which stands for 2^64), two frames between the context and the ring exit and
--- two commands in the context's ordered input. The context handles each command
--- atomically here; the pipeline model covers its cycle timing. Left out: the
--- other streams, the threshold write (the threshold is fixed at 2 or 3 per start state),
--- software packet-number reads, the next-missing event and the drop counters.
+-- Sizes: one stream, four ANs, packet numbers 0 to 2 (PN_MAX + 1 wraps to 0,
+-- which stands for 2^64) with the threshold at 2, two frames between the port
+-- and the ring exit and two commands in the context's ordered input. A
+-- descriptor holds its frame's place from the port on, so the context never
+-- waits for the ring. Round keys are held per AN[0], with the record of the AN
+-- whose install filled each storage last, and one core reset may come at any
+-- point of a run. The context handles each command atomically here; the
+-- pipeline model covers its cycle timing. Software writes packet number 1
+-- before each install. Left out: the other streams, the threshold write (the
+-- threshold is kept through the reset, as if software wrote it again), other
+-- written packet numbers, software packet-number reads, the next-missing
+-- event, the drop counters and a second core reset.
 
 const
-  PN_MAX: 3;
+  PN_MAX: 2;
   FLIGHT_MAX: 2;
   QUEUE_MAX: 2;
 
@@ -21,12 +27,16 @@
   KEEP_NEXT_READY_ON_AN_WRITE: false;
   REKEY_WHILE_NEXT_READY: false;
   ENABLE_DURING_INSTALL: false;
+  ACCEPT_SAME_STORAGE: false;
+  SEND_WITHOUT_RECORD: false;
+  RECORD_AT_DONE: false;
+  RESET_CLEARS_RECORD: false;
+  KEEP_KEY_AFTER_PN_WRITE: false;
 
 type
   an_t: 0..3;
   parity_t: 0..1;
   pn_t: 0..PN_MAX;
-  key_e: enum { NO_KEY, WRITING, KEYED };
   command_e: enum { DESCRIPTOR, INSTALL, PN_WRITE };
   command_t: record
     kind: command_e;
@@ -49,6 +59,9 @@
   job_an: an_t;
   in_use: array [parity_t] of 0..FLIGHT_MAX;
 
+  -- AN whose accepted install filled each round-key storage last, kept through a core reset
+  round_key_an: array [parity_t] of an_t;
+
   -- ordered input of the context (descriptors, installs, packet-number writes)
   queue: array [0..QUEUE_MAX - 1] of command_t;
   queue_count: 0..QUEUE_MAX;
@@ -70,17 +83,23 @@
   reply_accepted: boolean;
   rekey_pending: boolean;
 
-  -- software
+  -- software, and the ANs whose last install it saw finish without writing their packet number since
   software: software_e;
   software_an: an_t;
+  installed: array [an_t] of boolean;
+
+  -- AN whose round keys each storage holds whole, together with that AN's key and H
+  -- as the frames see them (undefined while an install writes them, after a cut write and from power-up)
+  storage: array [parity_t] of an_t;
 
-  -- key storage as the frames see it, and the last PN sent under each key
-  key: array [an_t] of key_e;
-  last_sent: array [an_t] of pn_t;  -- undefined while the AN has no complete key
+  -- last PN sent under each key; undefined while the AN has no complete key
+  last_sent: array [an_t] of pn_t;
 
   -- software wrote the current AN after the last install of the next AN finished
   an_written: boolean;
 
+  core_reset_seen: boolean;
+
 function next_an(a: an_t): an_t;
 begin
   return (a + 1) % 4;
@@ -91,6 +110,28 @@
   return a % 2;
 end;
 
+function owns(a: an_t): boolean;
+begin
+  return !isundefined(round_key_an[parity(a)]) & round_key_an[parity(a)] = a;
+end;
+
+function holds(a: an_t): boolean;
+begin
+  return !isundefined(storage[parity(a)]) & storage[parity(a)] = a;
+end;
+
+function descriptors_queued(): 0..QUEUE_MAX;
+var count: 0..QUEUE_MAX;
+begin
+  count := 0;
+  for i: 0..QUEUE_MAX - 1 do
+    if i < queue_count & queue[i].kind = DESCRIPTOR then
+      count := count + 1;
+    endif;
+  endfor;
+  return count;
+end;
+
 procedure push_command(kind: command_e; a: an_t; v: pn_t);
 begin
   queue[queue_count].kind := kind;
@@ -116,18 +157,28 @@
   queue_count := queue_count - 1;
 end;
 
+procedure write_round_key_an(a: an_t);
+begin
+  if owns(current) & parity(a) = parity(current) & a != current then
+    error "an install took the round-key storage of the current AN";
+  endif;
+  round_key_an[parity(a)] := a;
+end;
+
 procedure take_descriptor();
 var a: an_t;
 var p: pn_t;
 begin
-  if enable then
-    a := current;
+  a := current;
+
+  -- a stream whose current AN's storage another AN filled last drops like a disabled one
+  if enable & (SEND_WITHOUT_RECORD | owns(a)) then
     p := pn[a];
 
     -- send
     if p != 0 then
-      if key[a] != KEYED then
-        error "frame sent on an association without a complete key";
+      if !holds(a) then
+        error "frame sent without the complete key of its own AN";
       endif;
       if !isundefined(last_sent[a]) & p <= last_sent[a] then
         error "packet number repeated or decreasing on an association";
@@ -154,11 +205,18 @@
     error "install reply while software holds the previous one";
   endif;
   reply_valid := true;
-  if job = JOB_IDLE & (!enable | a = next_an(current)) then
+
+  -- AN + 2 would take the current AN's round-key storage
+  if job = JOB_IDLE
+     & (ACCEPT_SAME_STORAGE | parity(a) != parity(current) | a = current)
+     & (!enable | a = next_an(current)) then
     reply_accepted := true;
     if CLEAR_ON_ANY_ACCEPT | (!KEEP_NEXT_READY_ON_ACCEPT & parity(a) = parity(next_an(current))) then
       next_ready := false;
     endif;
+    if !RECORD_AT_DONE then
+      write_round_key_an(a);
+    endif;
     job := JOB_WAIT;
     job_an := a;
   else
@@ -171,7 +229,7 @@
 begin
   for a: an_t do
     pn[a] := 1;
-    key[a] := NO_KEY;
+    installed[a] := false;
     undefine last_sent[a];
   endfor;
   enable := false;
@@ -183,6 +241,8 @@
   for p: parity_t do
     in_use[p] := 0;
   endfor;
+  undefine round_key_an;
+  undefine storage;
   undefine queue;
   queue_count := 0;
   undefine flight;
@@ -198,14 +258,17 @@
   rekey_pending := false;
   software := SW_IDLE;
   undefine software_an;
-  an_written := false;
+
+  -- as after a core reset, so that the states before the reset recur after it
+  an_written := true;
+  core_reset_seen := false;
 end;
 endruleset;
 
--- scheduler
+-- scheduler, whose descriptor the port takes only with a place for its frame
 
 rule "descriptor arrives"
-  queue_count < QUEUE_MAX
+  queue_count < QUEUE_MAX & descriptors_queued() + flight_count < FLIGHT_MAX
 ==>
 begin
   push_command(DESCRIPTOR, 0, 0);
@@ -214,7 +277,7 @@
 -- context
 
 rule "context takes a command"
-  queue_count > 0 & flight_count < FLIGHT_MAX
+  queue_count > 0
 ==>
 begin
   switch queue[0].kind
@@ -247,6 +310,9 @@
   if job != JOB_RUN | done_an != job_an then
     error "install done that the context does not expect";
   endif;
+  if RECORD_AT_DONE then
+    write_round_key_an(done_an);
+  endif;
   if SET_ON_ANY_DONE | done_an = next_an(current) then
     next_ready := true;
   endif;
@@ -270,9 +336,10 @@
   endif;
   expander_busy := true;
   expander_an := go_an;
-  key[go_an] := WRITING;
-  key[(go_an + 2) % 4] := NO_KEY;
+  undefine storage[parity(go_an)];
   undefine last_sent[go_an];
+
+  -- the AN that shared the storage sends again only after an install of its own
   undefine last_sent[(go_an + 2) % 4];
   go_valid := false;
   undefine go_an;
@@ -282,7 +349,7 @@
   expander_busy & !done_valid
 ==>
 begin
-  key[expander_an] := KEYED;
+  storage[parity(expander_an)] := expander_an;
   done_valid := true;
   done_an := expander_an;
   expander_busy := false;
@@ -312,12 +379,54 @@
   flight_count := flight_count - 1;
 end;
 
+-- core reset: control state, commands, frames and the install job are cleared,
+-- and the memories and the record are kept
+
+rule "core reset"
+  !core_reset_seen
+==>
+begin
+  if RESET_CLEARS_RECORD then
+    round_key_an[0] := 0;
+    round_key_an[1] := 1;
+  endif;
+
+  enable := false;
+  current := 0;
+  next_ready := false;
+  job := JOB_IDLE;
+  undefine job_an;
+  for p: parity_t do
+    in_use[p] := 0;
+  endfor;
+  undefine queue;
+  queue_count := 0;
+  undefine flight;
+  flight_count := 0;
+  go_valid := false;
+  undefine go_an;
+  expander_busy := false;
+  undefine expander_an;
+  done_valid := false;
+  undefine done_an;
+  reply_valid := false;
+  undefine reply_accepted;
+  rekey_pending := false;
+  software := SW_IDLE;
+  undefine software_an;
+  an_written := true;
+  core_reset_seen := true;
+end;
+
 -- software
 
--- software enables a stream only when its current AN holds a complete key and
--- INSTALL_STATUS shows no install busy, because the context cannot tell
+-- software enables a stream only when it saw an install of the current AN
+-- finish and INSTALL_STATUS shows no install busy. An AN whose packet number it
+-- wrote for an install that was then rejected or cut by the core reset still
+-- holds its old key, so software installs it again first. The record, not
+-- software, keeps the round keys of AN + 2 off the current AN.
 rule "software enables the stream"
-  !enable & (ENABLE_DURING_INSTALL | software = SW_IDLE & job = JOB_IDLE) & key[current] = KEYED
+  !enable & (ENABLE_DURING_INSTALL | software = SW_IDLE & job = JOB_IDLE) & installed[current]
 ==>
 begin
   enable := true;
@@ -365,15 +474,16 @@
   software_an := next_an(current);
 end;
 
-ruleset v: 1..PN_MAX do
-  rule "software writes the packet number"
-    software = SW_PN_WRITE & queue_count < QUEUE_MAX & (v = 1 | v = PN_MAX)
-  ==>
-  begin
-    push_command(PN_WRITE, software_an, v);
-    software := SW_INSTALL;
-  end;
-endruleset;
+rule "software writes the packet number"
+  software = SW_PN_WRITE & queue_count < QUEUE_MAX
+==>
+begin
+  push_command(PN_WRITE, software_an, 1);
+  if !KEEP_KEY_AFTER_PN_WRITE then
+    installed[software_an] := false;
+  endif;
+  software := SW_INSTALL;
+end;
 
 rule "software writes INSTALL"
   software = SW_INSTALL & queue_count < QUEUE_MAX
@@ -401,6 +511,7 @@
   software = SW_WAIT_DONE & job = JOB_IDLE
 ==>
 begin
+  installed[software_an] := true;
   software := SW_IDLE;
   undefine software_an;
 end;
@@ -408,11 +519,11 @@
 -- properties
 
 invariant "next ready only with a complete key"
-  next_ready -> key[next_an(current)] = KEYED;
+  next_ready -> holds(next_an(current)) & owns(next_an(current));
 
 invariant "frames in flight have a complete key"
   forall i: 0..FLIGHT_MAX - 1 do
-    i < flight_count -> key[flight[i]] = KEYED
+    i < flight_count -> holds(flight[i])
   endforall;
 
 invariant "in-use counts match the frames in flight"
@@ -423,7 +534,17 @@
 
 -- an install of the other parity must not clear next-ready
 invariant "a complete next key stays ready"
-  (job = JOB_IDLE & key[next_an(current)] = KEYED & !an_written) -> next_ready;
+  (job = JOB_IDLE & holds(next_an(current)) & !an_written) -> next_ready;
+
+-- the record and the storage disagree outside an install only after the core
+-- reset cut an install before the expander started, and software owes that AN
+-- its install
+invariant "a record that differs from its storage names an AN that software does not enable"
+  forall p: parity_t do
+    (!isundefined(round_key_an[p]) & !isundefined(storage[p]) & round_key_an[p] != storage[p]
+     & !(job != JOB_IDLE & job_an = round_key_an[p]))
+    -> !installed[round_key_an[p]]
+  endforall;
 
 liveness "an accepted install finishes"
   job = JOB_IDLE;
--- a/murphi/context_pipeline.m
+++ b/murphi/context_pipeline.m
@@ -1,21 +1,36 @@
--- Context pipeline, cycle by cycle: C0, C1, the packet-number memory with its
--- one-cycle read and the forward from C1, the stream table, install admission
--- with the in-use counts, frames until their J0 block leaves the ring, and
--- software packet-number writes. One rule is one core_clk cycle.
+-- Context pipeline, cycle by cycle: the descriptor port with its ready flop,
+-- the descriptor slice, C0, C1, the packet-number memory with its one-cycle
+-- read and the forward from C1, the stream table with its usable bit and the
+-- record of the AN that filled each round-key storage, install admission with
+-- the in-use counts, frame-queue credit, frames until their J0 block leaves
+-- the ring, and software packet-number writes. One rule is one core_clk cycle.
 --
 -- Sizes: one stream with four ANs and packet numbers 0 to 2 (PN_MAX + 1 wraps
 -- to 0), threshold 2. A descriptor of another stream only breaks the forward,
 -- as a bubble does, so other streams are left out and the stream compare is
--- left to the unit bench. The frame queue and the ring are one in-order FIFO
--- of three frames, each kept as the parity of its AN, whose credit returns at
--- the J0 exit (the RTL returns it earlier, at the queue's pop). Software writes
--- only PN_MAX, the value next to the wrap. Left out: software packet-number
--- reads, threshold writes, invalid lengths, the drop counters and the events.
+-- left to the unit bench. The frame queue and the ring are one in-order FIFO,
+-- each frame kept as the parity of its AN, and two credits cover every
+-- descriptor from the port to its J0 exit. A credit is spent when the port
+-- takes a descriptor and returns at the J0 exit, or in the cycle after C1
+-- drops the descriptor (the RTL returns a frame's credit earlier, at the
+-- queue's pop). With two descriptors at most, a forwarded entry never forwards
+-- again. Release 2.0's model, with three, covers that chain, which ECO 04 left
+-- as it was. The slice holds one descriptor, since C0 takes every one that it
+-- offers. A packet-number access runs in the cycle that finds the slice, C0
+-- and C1 empty, one cycle earlier than in the RTL, and the port may open again
+-- in the next cycle. Software writes only PN_MAX, the value next to the wrap.
+-- Left out: software packet-number reads, threshold writes, invalid lengths,
+-- the drop counters, the events and the core reset.
 
 const
   PN_MAX: 2;
   THRESHOLD: 2;
-  FLIGHT_MAX: 3;
+  FLIGHT_MAX: 2;
+
+  -- cycles from the arrival of a packet-number access or an install to its
+  -- run or its entry into C0: the slice, C0 and C1 drain behind a descriptor
+  -- taken in its arrival cycle
+  WAIT_MAX: 4;
 
   -- faulty rule sets, each false here; mk/murphi.mk sets one at a time to see the model fail
   FORWARD_ON_STREAM_ONLY: false;
@@ -23,26 +38,41 @@
   FORWARD_ONE_AFTER_EXHAUSTED: false;
   ACCESS_WITHOUT_DRAIN: false;
   ADMIT_AT_REQUEST: false;
+  ACCESS_KEEPS_PORT_OPEN: false;
+  INSTALL_KEEPS_PORT_OPEN: false;
+  INSTALL_BESIDE_OPEN_PORT: false;
+  DRAIN_C0_C1_ONLY: false;
+  ACCESS_WAITS_FOR_OUTPUT: false;
+  CREDIT_AT_C1: false;
+  USABLE_WITHOUT_RECORD: false;
+  C0_READS_ENABLE: false;
 
 type
   an_t: 0..3;
   parity_t: 0..1;
   pn_t: 0..PN_MAX;
-  key_e: enum { NO_KEY, WRITING, KEYED };
   job_e: enum { JOB_IDLE, JOB_WAIT, JOB_RUN };
   access_e: enum { ACCESS_IDLE, ACCESS_DRAIN };
   control_e: enum { CONTROL_NONE, CONTROL_ENABLE, CONTROL_DISABLE, CONTROL_AN };
 
 var
-  -- stream table of stream 0
+  -- stream table of stream 0, whose usable bit is the enable and the record naming the current AN
   enable: boolean;
+  usable: boolean;
   current: an_t;
   next_ready: boolean;
+  round_key_an: array [parity_t] of an_t;
 
   -- packet-number memory of stream 0, and the wrapper's read register
   memory: array [an_t] of pn_t;
   read_data: pn_t;
 
+  -- port ready flop and descriptor slice; late marks a descriptor taken after
+  -- the pending access or install reached the core
+  port_open: boolean;
+  slice_valid: boolean;
+  slice_late: boolean;
+
   -- C0
   c0_valid: boolean;
   c0_install: boolean;
@@ -58,20 +88,23 @@
   c1_forward: boolean;
   forward_pn: pn_t;
 
-  -- output register and flight FIFO (frame queue, injector and ring)
+  -- output register, flight FIFO (frame queue, injector and ring), credit and the drop's return
   out_valid: boolean;
   out_an: an_t;
   flight: array [0..FLIGHT_MAX - 1] of parity_t;
   flight_count: 0..FLIGHT_MAX;
   credit: 0..FLIGHT_MAX;
+  drop_valid: boolean;
 
   -- install admission and the expander
   in_use: array [parity_t] of 0..FLIGHT_MAX + 1;
   job: job_e;
   job_an: an_t;
-  key: array [an_t] of key_e;
 
-  -- requests from the register block
+  -- AN whose round keys each storage holds whole; undefined while written and from power-up
+  storage: array [parity_t] of an_t;
+
+  -- requests from the register block, and the cycles that the pending one has waited
   install_valid: boolean;
   install_taken: boolean;
   install_an: an_t;
@@ -79,6 +112,7 @@
   access_state: access_e;
   access_an: an_t;
   access_value: pn_t;
+  request_wait: 0..WAIT_MAX;
   control: control_e;
   control_an: an_t;
 
@@ -92,6 +126,23 @@
   return a % 2;
 end;
 
+function owns(a: an_t): boolean;
+begin
+  return !isundefined(round_key_an[parity(a)]) & round_key_an[parity(a)] = a;
+end;
+
+function holds(a: an_t): boolean;
+begin
+  return !isundefined(storage[parity(a)]) & storage[parity(a)] = a;
+end;
+
+-- an accepted install of AN + 2 would take the current AN's round-key storage
+function install_accepted(a: an_t): boolean;
+begin
+  return job = JOB_IDLE & (!enable | a = next_an(current))
+         & (parity(a) != parity(current) | a = current);
+end;
+
 procedure push_flight(a: parity_t);
 begin
   flight[flight_count] := a;
@@ -114,13 +165,17 @@
 startstate
 begin
   enable := false;
+  usable := false;
   current := 0;
   next_ready := false;
+  undefine round_key_an;
   for a: an_t do
     memory[a] := 1;
-    key[a] := NO_KEY;
   endfor;
   undefine read_data;
+  port_open := false;
+  slice_valid := false;
+  undefine slice_late;
   c0_valid := false;
   undefine c0_install;
   undefine c0_same;
@@ -137,11 +192,13 @@
   undefine flight;
   flight_count := 0;
   credit := FLIGHT_MAX;
+  drop_valid := false;
   for p: parity_t do
     in_use[p] := 0;
   endfor;
   job := JOB_IDLE;
   undefine job_an;
+  undefine storage;
   install_valid := false;
   install_taken := false;
   undefine install_an;
@@ -149,11 +206,12 @@
   access_state := ACCESS_IDLE;
   undefine access_an;
   undefine access_value;
+  request_wait := 0;
   control := CONTROL_NONE;
   undefine control_an;
 end;
 
--- entry: a descriptor is offered
+-- entry: a descriptor is offered at the port
 -- leave: the oldest frame's J0 block leaves the ring
 -- finish: the expander writes the second half of H in this cycle
 ruleset entry: boolean; leave: boolean; finish: boolean do
@@ -168,28 +226,45 @@
   write_enable: boolean;
   write_an: an_t;
   c1_frame: boolean;
+  c1_drop: boolean;
+  c0_accept: boolean;
   c0_forward: boolean;
   c0_switch: boolean;
   read_an: an_t;
   chosen_an: an_t;
   chosen_ready: boolean;
-  pipeline_entries: 0..2;
+  port_stop: boolean;
+  request_pending: boolean;
+  take: boolean;
+  take_late: boolean;
+  pipeline_empty: boolean;
   take_install: boolean;
-  take_descriptor: boolean;
   access_now: boolean;
-  done_set: boolean;
+  credit_returned: 0..FLIGHT_MAX + 2;
+  spent: 0..1;
+  an_write: boolean;
+  table_an: an_t;
   n_current: an_t;
   n_next_ready: boolean;
   n_enable: boolean;
+  n_usable: boolean;
 begin
   switch_c1 := false;
   clear_c1 := false;
   write_enable := false;
   c1_frame := false;
+  c1_drop := false;
   n_current := current;
   n_next_ready := next_ready;
   n_enable := enable;
 
+  -- port: the register block's request closes it from the next cycle
+  port_stop := (access_valid & !ACCESS_KEEPS_PORT_OPEN)
+               | (install_valid & !install_taken & !INSTALL_KEEPS_PORT_OPEN);
+  request_pending := access_valid | install_valid & !install_taken;
+  take := entry & port_open;
+  take_late := take & request_pending & request_wait > 0;
+
   -- C1
   if c1_valid & !c1_install & c1_reads then
     pn := c1_forward ? forward_pn : read_data;
@@ -205,12 +280,14 @@
     exhausted := pn = 0;
     switch_c1 := (exhausted | pn >= THRESHOLD) & c1_next_ready;
     if !exhausted then
-      if key[c1_an] != KEYED then
-        error "frame sent on an AN without a complete key";
+      if !holds(c1_an) then
+        error "frame sent without the complete key of its own AN";
       endif;
       write_enable := true;
       write_an := c1_an;
       c1_frame := true;
+    else
+      c1_drop := true;
     endif;
     if exhausted & !FORWARD_ONE_AFTER_EXHAUSTED then
       forward_pn := 0;
@@ -223,15 +300,20 @@
       clear_c1 := true;
     endif;
   else
+    if c1_valid & !c1_install then
+      c1_drop := true;
+    endif;
     undefine forward_pn;
   endif;
 
+  -- install admission, with the record of the storage that it fills
   if ADMIT_AT_REQUEST & install_valid then
-    if job = JOB_IDLE & (!enable | install_an = next_an(current)) then
+    if install_accepted(install_an) then
       if parity(install_an) = parity(next_an(current)) then
         n_next_ready := false;
         clear_c1 := true;
       endif;
+      round_key_an[parity(install_an)] := install_an;
       job := JOB_WAIT;
       job_an := install_an;
     endif;
@@ -240,11 +322,12 @@
   endif;
 
   if c1_valid & c1_install then
-    if job = JOB_IDLE & (!enable | c1_an = next_an(current)) then
+    if install_accepted(c1_an) then
       if parity(c1_an) = parity(next_an(current)) then
         n_next_ready := false;
         clear_c1 := true;
       endif;
+      round_key_an[parity(c1_an)] := c1_an;
       job := JOB_WAIT;
       job_an := c1_an;
     endif;
@@ -254,6 +337,7 @@
   endif;
 
   -- C0: the AN, next-ready and read address of the entry behind C1
+  c0_accept := c0_valid & !c0_install & (C0_READS_ENABLE ? enable : usable);
   c0_forward := c0_valid & !c0_install & c0_same & c1_valid & !c1_install & c1_reads;
   if FORWARD_ON_STREAM_ONLY then
     c0_switch := false;
@@ -267,12 +351,16 @@
   endif;
 
   -- memory: C1's write, then the read register of C0
-  access_now := access_state = ACCESS_DRAIN & !c0_valid & !c1_valid;
+  pipeline_empty := !c0_valid & !c1_valid & (DRAIN_C0_C1_ONLY | !slice_valid);
+  access_now := access_state = ACCESS_DRAIN & pipeline_empty
+                & (!ACCESS_WAITS_FOR_OUTPUT | !out_valid & flight_count = 0);
   if ACCESS_WITHOUT_DRAIN then
     access_now := access_valid;
   endif;
-  if c0_valid & !c0_install & enable
-     & (write_enable & read_an = write_an | access_now & read_an = access_an) then
+  if access_now & (slice_valid & !slice_late | c0_valid & !c0_install | c1_valid & !c1_install) then
+    error "a packet-number access passed a descriptor taken before it";
+  endif;
+  if c0_accept & (write_enable & read_an = write_an | access_now & read_an = access_an) then
     error "read and write of one address in one cycle";
   endif;
   if write_enable then
@@ -281,7 +369,7 @@
   if access_now then
     memory[access_an] := access_value;
   endif;
-  if c0_valid & !c0_install & enable & !(c0_forward & !c0_switch) then
+  if c0_accept & !(c0_forward & !c0_switch) then
     read_data := memory[read_an];
   else
     undefine read_data;
@@ -294,27 +382,34 @@
     endif;
     in_use[flight[0]] := in_use[flight[0]] - 1;
     pop_flight();
-    credit := credit + 1;
   endif;
   if out_valid then
     push_flight(parity(out_an));
   endif;
   out_valid := c1_frame;
   if c1_frame then
-    credit := credit - 1;
     out_an := c1_an;
     in_use[parity(c1_an)] := in_use[parity(c1_an)] + 1;
   else
     undefine out_an;
   endif;
 
+  -- frame-queue credit: spent at the port, returned at the J0 exit and the cycle after a drop
+  credit_returned := credit + (leave ? 1 : 0) + (drop_valid & !CREDIT_AT_C1 ? 1 : 0);
+  if CREDIT_AT_C1 then
+    spent := c1_frame ? 1 : 0;
+  else
+    spent := take ? 1 : 0;
+  endif;
+  credit := credit_returned - spent;
+  drop_valid := c1_drop;
+
   -- install job
-  done_set := false;
   if finish then
     if switch_c1 then
       error "install done in the cycle of a switchover";
     endif;
-    key[job_an] := KEYED;
+    storage[parity(job_an)] := job_an;
     if job_an = next_an(current) then
       n_next_ready := true;
     endif;
@@ -322,11 +417,11 @@
     undefine job_an;
   elsif job = JOB_WAIT & in_use[parity(job_an)] = 0 then
     job := JOB_RUN;
-    key[job_an] := WRITING;
-    key[(job_an + 2) % 4] := NO_KEY;
+    undefine storage[parity(job_an)];
   endif;
 
   -- software table write, applied in one cycle
+  an_write := false;
   switch control
   case CONTROL_ENABLE:
     n_enable := true;
@@ -336,16 +431,25 @@
     if !enable & control_an != current then
       n_current := control_an;
       n_next_ready := false;
+      an_write := true;
     endif;
   endswitch;
+
+  -- usable bit from the AN before a switchover, whose next AN's own install set next-ready
+  table_an := an_write ? control_an : current;
+  n_usable := n_enable & (USABLE_WITHOUT_RECORD | owns(table_an));
   control := CONTROL_NONE;
   undefine control_an;
 
-  -- entry into C0
-  pipeline_entries := (c0_valid & !c0_install ? 1 : 0) + (c1_valid & !c1_install ? 1 : 0);
-  take_install := !ADMIT_AT_REQUEST & install_valid & !install_taken & access_state = ACCESS_IDLE;
-  take_descriptor := entry & !take_install & access_state = ACCESS_IDLE
-                     & (ACCESS_WITHOUT_DRAIN | !access_valid) & credit > pipeline_entries;
+  -- entry into C0: an install waits with the port closed until the slice, C0 and C1 are empty
+  take_install := !ADMIT_AT_REQUEST & install_valid & !install_taken & access_state = ACCESS_IDLE
+                  & !access_valid & (INSTALL_BESIDE_OPEN_PORT | !port_open) & pipeline_empty;
+  if slice_valid & slice_late then
+    error "a descriptor taken after a packet-number access or an install passed it";
+  endif;
+  if take_install & slice_valid & !slice_late then
+    error "an install passed a descriptor taken before it";
+  endif;
 
   -- C0 to C1
   c1_valid := c0_valid;
@@ -357,8 +461,8 @@
       undefine c1_next_ready;
       undefine c1_forward;
     else
-      c1_reads := enable;
-      if enable then
+      c1_reads := c0_accept;
+      if c0_accept then
         c1_an := chosen_an;
         c1_next_ready := chosen_ready;
         c1_forward := c0_forward & !c0_switch;
@@ -370,7 +474,7 @@
     endif;
   else
     undefine c1_install;
-      undefine c1_reads;
+    undefine c1_reads;
     undefine c1_an;
     undefine c1_next_ready;
     undefine c1_forward;
@@ -379,8 +483,8 @@
     undefine forward_pn;
   endif;
 
-  -- entry to C0
-  if take_install | take_descriptor then
+  -- slice or install to C0
+  if take_install | slice_valid then
     c0_same := c0_valid;
     c0_valid := true;
     c0_install := take_install;
@@ -393,11 +497,15 @@
   else
     c0_valid := false;
     undefine c0_install;
-      undefine c0_same;
+    undefine c0_same;
     undefine c0_install_an;
   endif;
 
-  -- packet-number access: drain C0 and C1, then one cycle of its own
+  -- port to slice
+  slice_valid := take;
+  undefine slice_late;
+
+  -- packet-number access: drain the slice, C0 and C1, then one cycle of its own
   if access_now then
     access_valid := false;
     access_state := ACCESS_IDLE;
@@ -407,12 +515,29 @@
     access_state := ACCESS_DRAIN;
   endif;
 
+  -- a descriptor stays late only behind a request that this cycle did not serve
+  if take then
+    slice_late := take_late & (access_valid | install_valid & !install_taken);
+  endif;
+
+  -- a request never waits for the output
+  if access_valid | install_valid & !install_taken then
+    if request_wait = WAIT_MAX then
+      error "a packet-number access or an install waited beyond the drain";
+    endif;
+    request_wait := request_wait + 1;
+  else
+    request_wait := 0;
+  endif;
+
   if clear_c1 & n_next_ready & !finish then
     error "next-ready set and cleared in one cycle";
   endif;
   current := n_current;
   next_ready := n_next_ready;
   enable := n_enable;
+  usable := n_usable;
+  port_open := !port_stop & credit > 0;
 end;
 endruleset;
 
@@ -444,9 +569,12 @@
   end;
 endruleset;
 
--- software enables a stream only when its current AN holds a complete key and no install is busy
+-- software enables a stream only when no install is busy and an install of
+-- its current AN finished, which leaves the storage of that AN[0] whole. The
+-- guard lets software enable also where AN + 2 filled the storage since, and
+-- the record then drops the descriptors.
 rule "software enables the stream"
-  register_idle() & !enable & job = JOB_IDLE & key[current] = KEYED
+  register_idle() & !enable & job = JOB_IDLE & !isundefined(storage[parity(current)])
 ==>
 begin
   control := CONTROL_ENABLE;
@@ -472,18 +600,30 @@
 -- properties
 
 invariant "next ready only with a complete key"
-  next_ready -> key[next_an(current)] = KEYED;
+  next_ready -> holds(next_an(current)) & owns(next_an(current));
 
 -- a frame in the FIFO keeps only its parity, so its AN is checked through the
 -- round keys of that parity: no install of the parity may be writing
 invariant "frames in flight have a complete key"
-  (out_valid -> key[out_an] = KEYED)
+  (out_valid -> holds(out_an))
   & forall i: 0..FLIGHT_MAX - 1 do
       i < flight_count -> !(job = JOB_RUN & parity(job_an) = flight[i])
     endforall;
 
-invariant "the current AN of an enabled stream has a complete key"
-  enable & job = JOB_IDLE -> key[current] = KEYED;
+invariant "the current AN of a usable stream has a complete key"
+  usable & job = JOB_IDLE -> holds(current);
+
+invariant "the usable bit is the enable and the record of the current AN"
+  usable = (enable & owns(current));
+
+-- a descriptor in C0 reads the usable bit, which an install in C1 changes a cycle later
+invariant "an install in C1 has no descriptor behind it in C0"
+  !(c1_valid & c1_install & c0_valid & !c0_install);
+
+-- which keeps it between zero and the queue's size
+invariant "frame-queue credit counts every descriptor from the port to the J0 exit"
+  credit + (slice_valid ? 1 : 0) + (c0_valid & !c0_install ? 1 : 0) + (c1_valid & !c1_install ? 1 : 0)
+  + (out_valid ? 1 : 0) + flight_count + (drop_valid ? 1 : 0) = FLIGHT_MAX;
 
 liveness "an accepted install finishes"
   job = JOB_IDLE;
