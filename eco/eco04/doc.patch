--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -113,8 +113,14 @@ Descriptors
 -----------
 
 A descriptor is taken in a cycle in which ``desc_valid`` and ``desc_ready``
-are both high. ``desc_ready`` is low while the core is in reset and while the
-block cannot take another frame.
+are both high. Every taken descriptor holds an entry of the eight-entry frame
+queue from the cycle in which it is taken until its frame leaves the queue for
+the cipher, or until it is dropped. ``desc_ready`` is low while the core is in
+reset, while no entry is left for another descriptor, while a packet-number
+access is served and while an install waits to enter the context pipeline (see
+Where requests meet). Because a descriptor is taken only with an entry for it,
+one taken while the output is stalled gets its packet number, switchover,
+pending bit and ``irq`` as soon as with the output idle.
 
 .. list-table::
    :header-rows: 1
@@ -238,7 +244,7 @@ Global registers
    * - 0x0020
      - ``FRAMES_SENT``
      - RW
-     - [31:0] frames whose last beat was taken; wraps; a write sets the value
+     - [31:0] frames whose ``tx_tlast`` beat was taken at the port (``tx_tvalid`` and ``tx_tready`` high); wraps; a write sets the value
    * - 0x0024
      - ``DROP_EXHAUSTED``
      - RW
@@ -246,7 +252,7 @@ Global registers
    * - 0x0028
      - ``DROP_INVALID``
      - RW
-     - [31:0] descriptors dropped for a disabled stream or a length out of range; a write sets the value
+     - [31:0] descriptors dropped for a disabled stream, a current AN whose round-key storage another AN's install filled last (see ``CTRL``), or a length out of range; a write sets the value
    * - 0x0040 to 0x004C
      - ``KEY0`` to ``KEY3``
      - WO
@@ -262,7 +268,7 @@ Global registers
    * - 0x0060
      - ``INSTALL``
      - WO
-     - write [3:0] stream, [5:4] AN: starts an install of the staged key, salt and SSCI
+     - write [3:0] stream, [5:4] AN: starts an install of the staged key, salt and SSCI. It is accepted for the current AN + 1, and on a disabled stream also for the current AN and the current AN + 3. The current AN + 2 shares the current AN's round-key storage and is rejected, as is any other AN on an enabled stream. A rejected install changes nothing
    * - 0x0064
      - ``INSTALL_STATUS``
      - RO
@@ -281,7 +287,7 @@ Registers of stream s (0 to 15) at 0x100
    * - 0x00
      - ``CTRL``
      - RW
-     - [0] enable; [1] PRBS payload (0 counting); [2] ``ICV_ERROR``, send the stream's frames with a wrong ICV (see Output frames); [15:8] header length in bytes (14 to 255); [17:16] current AN, written only while the stream is disabled and its enable bit stays 0 in the same write
+     - [0] enable; [1] PRBS payload (0 counting); [2] ``ICV_ERROR``, send the stream's frames with a wrong ICV (see Output frames); [15:8] header length in bytes (14 to 255); [17:16] current AN, written only while the stream is disabled and its enable bit stays 0 in the same write. Round keys 1 to 10 are held per (stream, AN[0]), and while the current AN's storage was last filled by an install of another AN (AN + 2), the stream's descriptors are dropped and counted in ``DROP_INVALID`` until the current AN is installed again
    * - 0x04
      - ``STATE``
      - RO
@@ -334,13 +340,13 @@ Where requests meet
    * - requests
      - outcome
    * - software PN access and descriptors of the same (stream, AN)
-     - descriptors accepted before the access are ordered before it, later ones after it; a written PN is never lost
+     - descriptors taken at the port up to the cycle in which the access reaches the core are ordered before it, later ones after it, whether or not their frames have left; ``desc_ready`` is low from the next cycle until the access is served; a written PN is never lost
    * - threshold write and a descriptor at the threshold
      - the descriptor compares against the whole old or the whole new threshold; which one is free
    * - ``CTRL`` write and descriptors of the stream
      - a descriptor uses the control fields as they stand when it enters the context pipeline; which descriptors see the new value is free
-   * - install and a switchover of the same stream
-     - ordered in the context pipeline; the install's acceptance sees the AN that the switchover left
+   * - install and descriptors of the same stream
+     - ordered like a PN access; descriptors taken before it pass the context pipeline ahead of it, so its acceptance sees the AN and next-ready bit that they left, and later ones see its acceptance; ``desc_ready`` is low from the cycle after it reaches the core until it enters the context pipeline
    * - install and frames of the same stream and ``AN[0]``
      - the install waits until the last such frame's J0 block has left the ring
    * - install and the ring's slots
--- a/doc/microarchitecture.rst
+++ b/doc/microarchitecture.rst
@@ -65,13 +65,20 @@ Holds the stream table in flops, the pac
 one read and one write port) and the in-use counters. Stages C0 and C1 as in the
 plan, with the forward of C1's whole result (AN, next-ready, PN+1) into C0 and
 C1. Stream table per stream: ``enable``, ``prbs``, ``header_length[7:0]``,
-``current_an[1:0]``, ``next_ready``, ``threshold[63:0]``.
+``current_an[1:0]``, ``next_ready``, ``threshold[63:0]``, ``round_key_an[1:0]``
+(bit ``p`` holds AN[1] of the accepted install that filled round-key storage
+``p`` last, kept through a core reset) and ``usable`` (``enable`` and ``round_key_an`` naming the
+current AN for its storage). C0 reads ``usable`` in place of ``enable``, so the
+check adds nothing to the packet-number read enable. A switchover leaves
+``usable`` as it is, since next-ready is set only by the install of AN+1, which
+filled that AN's storage, and so the late switch decision stays off the bit.
 
 Descriptor admission in C0 and C1:
 
-* A descriptor of a disabled stream, or with a length below the stream's header
-  length, below 14 or above 9,600, is consumed, dropped and counted
-  (``drop_invalid``). It reads and writes no packet number.
+* A descriptor of a stream whose ``usable`` bit is clear (disabled, or its
+  current AN's round-key storage filled by another AN), or with a length below
+  the stream's header length, below 14 or above 9,600, is consumed, dropped and
+  counted (``drop_invalid``). It reads and writes no packet number.
 * A descriptor whose PN reads 0 (exhausted) is dropped and counted
   (``drop_exhausted``), writes nothing back, and still switches the stream when
   the next association is ready.
@@ -80,21 +87,32 @@ Descriptor admission in C0 and C1:
   its AN. The stream then moves to AN+1 (modulo 4), ``next_ready`` is cleared
   and a rekey event for the stream is raised. When ``PN >= threshold`` and
   ``next_ready`` is clear, the stream stays and a next-missing event is raised.
-* ``desc_ready`` (at the context's input) is low in reset, while the frame
-  queue has no credit for every descriptor in C0 and C1 plus one, and while a
-  software packet-number access owns the memory.
+
+Port admission. The frame queue's eight credits are spent when the block's
+port takes a descriptor, and returned when its frame leaves the queue
+(``fq_pop``) or in the cycle after C1 drops it. The port's ``desc_ready`` is the
+context unit's register ``port_open`` and the descriptor slice's ready, both
+flops. ``port_open`` is set with credit for one descriptor beyond any taken in
+that cycle, and is cleared from the cycle after a packet-number access or an
+install command appears until the access is done or the install has entered C0.
+A descriptor in the slice therefore never waits for credit, and C0 takes every
+descriptor that the slice offers.
 
 Software packet-number access. A read or write request from ``core_regs`` first
-stops descriptor acceptance and waits until C0 and C1 are empty (at most two
-cycles). It then reads or writes the memory in a cycle of its own and clears the
-forward, so that the next descriptor reads the memory afresh. A descriptor
-accepted before the access is therefore ordered before it, and one accepted
-after it sees the written value.
-
-Install admission. An install command ``(stream, an)`` enters C0 like a
-descriptor, in order with descriptors. In C1 it is accepted when the stream is
-disabled, or when ``an == current_an + 1``; otherwise it is rejected. On
-acceptance ``next_ready`` is cleared when ``an[0] == (current_an + 1)[0]``.
+closes the port and waits until the descriptor slice, C0 and C1 are empty (at
+most four cycles). It then reads or writes the memory in a cycle of its own and
+clears the forward, so that the next descriptor reads the memory afresh. A
+descriptor taken at the port before the access is therefore ordered before it,
+and one taken after it sees the written value.
+
+Install admission. An install command ``(stream, an)`` closes the port like a
+packet-number access and enters C0 in a cycle in which the port is closed and
+the descriptor slice, C0 and C1 are empty, so it follows every descriptor taken
+before it and the next descriptor reaches C0 after the install has left C1. In
+C1 it is accepted when ``an == current_an + 1``, or when the stream is disabled
+and ``an`` is ``current_an`` or differs from it in bit 0; otherwise it is
+rejected. On acceptance ``next_ready`` is cleared when
+``an[0] == (current_an + 1)[0]``, and ``round_key_an[an[0]]`` takes ``an[1]``.
 The accepted install then waits until the in-use count of
 ``(stream, an[0])`` is zero, and is then handed to the key expander. When the
 expander reports the job done, ``next_ready`` is set if ``an`` equals
@@ -105,7 +123,8 @@ In-use counts. One count for each ``(str
 each. A frame is counted from C1, when it is pushed into the frame queue,
 until its J0 block leaves the ring (``j0_exit_valid``). Counting from C1 keeps
 the late AN choice of the one-cycle loop off the counter index, and is safe
-because an install passes C0 and C1 behind every earlier descriptor.
+because an install passes C0 and C1 behind every descriptor that the port took
+before it.
 
 Cipher group (``block_injector``, ``cipher_ring``, ``aes_round``, ``key_expander``)
 --------------------------------------------------------------------------------
@@ -129,6 +148,10 @@ in a cycle in which no block enters that
 injection order: keystream blocks to the frame builder, J0 blocks to the GHASH
 unit, H blocks to the injector's H holding register. With five units each unit
 holds two register banks of round keys, tagged with the full ``{stream, an}``.
+A bank is loaded only while the storage holds its AN's own round keys, because
+a descriptor is admitted only on such an AN and an install of another AN waits for
+the frames of that storage, and an install clears the banks tagged with its own
+AN, so a bank never serves the round keys of another AN.
 
 ``key_expander`` runs one install at a time: it writes the key word into the
 key memory, computes round keys 1 to 10 and writes them into the ring's
@@ -276,8 +299,8 @@ domain and drives the request ports belo
      - frame builder
      - a template line read or write; it waits for a cycle in which the frame builder does not read
    * - ``event_frame_sent``
-     - frame builder
-     - the last beat of a frame was taken
+     - ``kasai_msg``
+     - the ``tx_tlast`` beat of a frame was taken at the port, registered (``u_tx_slice_frame_sent_q``)
 
 Resets
 ------
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -25,9 +25,11 @@ Streams and associations
 The block serves 16 streams. Each stream has an enable, a payload kind, a
 header length from 14 to 255 bytes, a current association number (AN, 0 to 3),
 a next-ready bit, a 64-bit threshold and an SCI. Each (stream, AN) has a key,
-a salt, an SSCI, H and a next packet number (PN). A next PN of 0 means that the
-association is exhausted: PN 0 is never sent, and PN + 1 after 2^64 - 1 wraps
-to 0.
+a salt, an SSCI, H and a next packet number (PN). Round keys 1 to 10 are held
+per (stream, AN[0]), so AN and AN + 2 share one round-key storage, which holds
+the round keys of the AN whose install filled it last. A next PN of 0 means
+that the association is exhausted: PN 0 is never sent, and PN + 1 after
+2^64 - 1 wraps to 0.
 
 A descriptor names a stream, a frame length and a payload seed. The block
 takes the stream's next PN on its current AN and writes PN + 1 back. When the
@@ -53,10 +55,14 @@ Installing a key
 ~~~~~~~~~~~~~~~~
 
 Software writes the key, salt and SSCI into the staging registers and then
-writes the stream and AN to ``INSTALL``. The install enters the context
-pipeline like a descriptor, so it is ordered with switchovers. It is accepted
-when the stream is disabled, or when the AN is the stream's current AN + 1.
-Any other install is rejected and changes nothing. In ``INSTALL_STATUS``,
+writes the stream and AN to ``INSTALL``. The install stops the descriptor
+port and enters the context pipeline once every descriptor that the port took
+before it has left the descriptor slice, C0 and C1, so it is ordered with those
+descriptors and their switchovers. It is accepted when the AN is the stream's
+current AN + 1, and on a disabled stream also when the AN is the current AN or
+the current AN + 3. The current AN + 2 is rejected, because its install would
+replace the round keys of the current AN, and so is any other AN on an enabled
+stream. A rejected install changes nothing. In ``INSTALL_STATUS``,
 busy is set while any install waits or runs, and the rejected, done, stream
 and AN fields describe the last command written.
 
@@ -72,12 +78,23 @@ The rules for next-ready are these:
   leaves the AN as it is keeps next-ready.
 * Only hardware sets next-ready.
 
+For each (stream, AN[0]) the block records which AN's accepted install filled
+the round-key storage last. Like the memories, the record survives a core
+reset and is undefined from power-up until the storage's first install. It is
+written when the install is accepted, so an install that a core reset cuts
+stays recorded over round keys that it did not finish. A descriptor of a
+stream whose current AN is not the one recorded for its storage is dropped
+like a descriptor of a disabled stream, with no PN used, and counted in
+``DROP_INVALID``, until the current AN is installed again. Only a current AN
+written through ``CTRL`` or set by a core reset can meet such a record,
+because a switchover always reaches an AN whose own install set next-ready.
+
 An accepted install waits until no frame of its stream that uses round-key
 storage ``AN[0]`` is in flight. A frame is counted from C1, where it is pushed
 into the frame queue, until its J0 block has left the cipher ring, since the J0
 block is injected after all of the frame's keystream blocks. Counting from C1
 rather than C0 is safe because the install itself passes C0 and C1 in order
-behind every descriptor that was accepted before it. A frame whose
+behind every descriptor that the port took before it. A frame whose
 blocks are held in the injector by a full keystream FIFO is therefore still
 counted. The install then writes the key word, expands and writes round keys
 1 to 10, injects the H block, and writes H into the H memory. Next-ready is
@@ -96,6 +113,11 @@ The hardware cannot enforce these, and s
 * Write an association's packet number before its ``INSTALL``.
 * Enable a stream only when its current AN holds a complete key, its packet
   number is written, and no install of that stream is busy.
+* Count an AN whose packet number was written for an install as holding no
+  complete key until that install is done. An install that is rejected, such
+  as one of the current AN + 2, or that a core reset cuts leaves the AN's old
+  key in place with the new packet number, and a stream enabled on that AN
+  would send the old key's packet numbers again.
 * Answer a rekey event (write the PN of the current AN + 1, then ``INSTALL``
   that AN) only while ``STATE`` shows next-ready clear and
   ``INSTALL_STATUS`` is not busy. Otherwise the stream can switch between the
@@ -111,10 +133,12 @@ therefore never takes a value that is ha
 captures the high word, and a following ``PN_HI`` read returns the captured
 word, so that a live PN is read consistently.
 
-A software PN access stops descriptor acceptance, waits until the context
-pipeline is empty, reads or writes the memory in a cycle of its own and clears
-the forward. A descriptor accepted before the access is ordered before it, and
-one accepted after it sees the written value. When a descriptor of the same
+A software PN access stops the descriptor port, waits until every descriptor
+that the port took before it has left the descriptor slice, C0 and C1, reads or
+writes the memory in a cycle of its own and clears the forward. A descriptor is
+taken only with an entry for its frame in the frame queue, so this wait never
+depends on the output. A descriptor taken before the access is ordered before
+it, and one taken after it sees the written value. When a descriptor of the same
 (stream, AN) is in flight with PN 100 and software writes 1000, the outcome is
 either the frame sent with PN 100 and the entry left at 1000, or the frame sent
 with PN 1000 and the entry left at 1001. A written value is never lost.
@@ -396,7 +420,9 @@ for the fabric side to see it, end the c
 the core leaves reset (the ERROR response is complete by about 14.3 ns). The
 fabric reset must outlast the longest core access and its acknowledge,
 ``5.97 + 0.853 W`` ns where ``W`` is the slowest unit's answer in core cycles,
-about 14.5 ns with the template memory's bound of ten cycles. An access without
+about 14.5 ns with the template memory's bound of ten cycles. A packet-number
+access answers within six cycles and an install command within seven, each
+after draining the descriptor slice, C0 and C1. An access without
 a reset takes at most ``6 Tf + (6 + W) Tc``, about 29 ns. After either reset
 the handshake is idle on both sides.
 
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -157,10 +157,10 @@ Model-checking counterexamples
 ------------------------------
 
 The Murphi models of the association life cycle and of the context pipeline
-(``make model``) found the cases below while their rules were being settled.
-Each rule was then fixed in the specification as it now stands, and both
-models pass. Cases 6 and 7 need software's cooperation and stand as software
-rules in the specification.
+(``make model``) found the cases M1 to M12 below while their rules were being
+settled. Each rule was then fixed in the specification as it now stands, and
+both models pass. Cases 6 and 7 need software's cooperation and stand as
+software rules in the specification.
 
 .. list-table::
    :header-rows: 1
@@ -215,6 +215,128 @@ rules in the specification.
      - Install admitted at request time, on a stale next-ready in C1.
      - bench ``test=install`` (R9)
 
+Release 2.2 models
+~~~~~~~~~~~~~~~~~~
+
+The models in release 2.2's sources follow ECO 04, and ``make model
+VARIANT=mended`` runs them from the patched copy. The association model holds
+the round keys per ``AN[0]`` with the record of the AN whose accepted install
+filled each storage, rejects an install of the current AN + 2, drops the
+descriptors of a current AN that the record does not name, and takes one core
+reset at any point of a run. The pipeline model adds the port's ready flop and
+the descriptor slice ahead of C0, the usable bit that C0 reads, frame-queue
+credit spent at the port, and the closed port with the drain of the slice, C0
+and C1 before a packet-number access or an install.
+
+Besides the properties of release 2.0, the models check these:
+
+* A frame is sent, and stays in flight, only on the whole round keys of its
+  own AN.
+* No accepted install takes the round-key storage of the current AN.
+* Where a record differs from its storage outside an install, software does
+  not enable the stream on the recorded AN.
+* A packet-number access or an install passes no descriptor taken before it,
+  and no descriptor taken after it passes the request.
+* Each runs, or enters C0, within four cycles of reaching the core, whatever
+  the output does.
+* Frame-queue credit counts every descriptor from the port to its J0 exit.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 35 35 15
+
+   * - model
+     - size
+     - left out
+     - states, time
+   * - association
+     - one stream, four ANs, PN 0 to 2 with threshold 2, two frames from the
+       port to the ring exit, two commands at the context, PN 1 written before
+       each install, one core reset
+     - other streams, threshold writes, other written PNs, PN reads, the
+       next-missing event, the drop counters, a second core reset
+     - 11,466,184, 167 s
+   * - context pipeline
+     - one stream, four ANs, PN 0 to 2 with threshold 2, two credits from the
+       port to the J0 exit, a slice of one descriptor
+     - other streams, a forward from an entry that was itself forwarded, which
+       needs three descriptors, PN reads, threshold writes, invalid lengths,
+       the drop counters, the events, the core reset
+     - 6,157,961, 192 s
+
+The states and times are those of ``make model VARIANT=mended
+MODEL_THREADS=2``. Both models are smaller than release 2.0's, which have PN 0
+to 3 with thresholds 2 and 3 and written PNs 1 and 3 in the association model
+and three credits in the pipeline model, so that each stays within five
+minutes. Release 2.0's pipeline model still covers the chained forward, which
+ECO 04 did not change.
+
+Each of ECO 04's rules has a faulty rule set in the models, and ``make
+model-faults VARIANT=mended`` sees each one fail with a trace. The table gives
+the sequence of each trace. Case M20 came from the released rules and stands as
+a software rule in the specification.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 50 45
+
+   * - case
+     - sequence that broke the rule
+     - covered by
+   * - M13
+     - The install of the current AN + 2 accepted (``ACCEPT_SAME_STORAGE``). On
+       a disabled stream on AN 2 with AN 2 installed, the install of AN 0 takes
+       AN 2's round-key storage.
+     - bench ``then=round_keys`` (ECO 04)
+   * - M14
+     - C0 reads the enable in place of the usable bit (``C0_READS_ENABLE``).
+       AN 0 is installed, the stream is moved to AN 2 by ``CTRL`` and enabled,
+       and AN 2's frame goes out on AN 0's round keys. A usable bit without the
+       record (``USABLE_WITHOUT_RECORD``) fails the same way, and so does the
+       association model without the record (``SEND_WITHOUT_RECORD``), where a
+       core reset cut an install of AN 0 over AN 2's round keys.
+     - bench ``then=round_keys``
+   * - M15
+     - The record cleared by the core reset (``RESET_CLEARS_RECORD``). AN 1 and
+       then AN 3 are installed, the core is reset, and the record names AN 1
+       over AN 3's round keys. Written at the install's end
+       (``RECORD_AT_DONE``), the record still names AN 0 while AN 2's install
+       fills the storage, and a core reset there leaves it so.
+     - bench ``then=round_keys`` across the core reset; no test of the
+       record's time of writing
+   * - M16
+     - The port left open for a PN write (``ACCESS_KEEPS_PORT_OPEN``) or an
+       install (``INSTALL_KEEPS_PORT_OPEN``). A descriptor taken in the cycle
+       after the request reached the core enters C0 ahead of it. An install
+       that enters C0 in a cycle in which the port takes a descriptor
+       (``INSTALL_BESIDE_OPEN_PORT``) has that descriptor in C0 behind it, on
+       a usable bit one cycle old.
+     - the context unit's assertions (port closed while an access runs, no
+       descriptor in C0 behind an install in C1); no directed test
+   * - M17
+     - Release 2.1's drain of C0 and C1 alone (``DRAIN_C0_C1_ONLY``). An
+       install written in the cycle in which the port takes a descriptor enters
+       C0 while the descriptor waits in the slice.
+     - bench ``then=pn_order`` in release 2.1's form, with descriptors held in
+       the slice for credit; no directed test with one descriptor in the slice
+   * - M18
+     - A PN write that waits for the frame queue and the ring to empty
+       (``ACCESS_WAITS_FOR_OUTPUT``) waits beyond the four cycles of the drain
+       while a frame is held.
+     - bench ``then=pn_order`` (each access within 6 Tf + 16 Tc behind a
+       paused sink)
+   * - M19
+     - Credit spent at C1 (``CREDIT_AT_C1``). A descriptor in the slice, C0 or
+       C1 holds no place in the frame queue.
+     - bench ``then=pn_order``
+   * - M20
+     - AN 0 sends PN 1, the disabled stream is moved to AN 2, and software
+       writes PN 1 of AN 0 for a new key. The install of AN 0 is rejected as
+       the current AN + 2, the stream is moved back to AN 0 and enabled, and
+       PN 1 goes out again under AN 0's old key (``KEEP_KEY_AFTER_PN_WRITE``).
+       An install cut by a core reset leaves the same state.
+     - software rule; no test
+
 Release 1.2 order
 -----------------
 
