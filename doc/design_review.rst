Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below was shown with a failing case, and
the plan was fixed where a fix is given. A second reading of the plan added
the cases S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - One H register in the GHASH unit: frames of two streams back to back,
       the second frame's H is loaded while the first is still folded, and
       the first ICV is wrong. Reloading only after the fold ends leaves idle
       cycles and drops 14-byte frames below 25 Gb/s.
     - H travels with its frame through a four-entry H FIFO, and the GHASH
       unit takes the next H without a gap.
     - bench ``test=traffic``, ``test=install``; ``test=workload``
   * - R2
     - high
     - Software installs the next AN while the stream is past its threshold
       and sets next-ready itself; the next descriptor switches to keys that
       are not yet written.
     - An accepted install clears next-ready, and only hardware sets it,
       after the second half of H is written.
     - bench ``test=install``; Murphi message model
   * - R3
     - medium
     - An install during a 9,600-byte frame takes a ring slot inside the frame,
       a keystream block arrives a cycle late and ``tx_tvalid`` falls.
     - Round-key writes and the H block take ring slots only between frames.
     - bench ``test=install`` with the sink at one beat every six cycles and
       the ``tx_tvalid`` assertion
   * - R4
     - medium
     - The single-port H memory is written by an H block leaving the ring in
       the cycle in which the injector reads another frame's H.
     - The exiting H waits in a 128-bit register and is written in two cycles
       that the reader leaves free.
     - bench ``test=install`` (install beside minimum frames of another stream)
   * - R5
     - high
     - Back-to-back descriptors at a threshold: the second takes the first
       one's PN + 1 on the new AN but a stale next-ready in C0 switches it
       again, to an AN with no key.
     - C1 forwards its whole result (AN, next-ready, PN + 1), and the PN is
       taken from the forward only when stream and AN match.
     - Murphi pipeline model; bench ``test=threshold``
   * - R6
     - high
     - A reset of one domain in mid-access: read data cleared before it is
       sampled, held fields cleared while the core waits, an old acknowledge
       taken after the fabric reset.
     - Data flops of the crossing have no reset, the core copies the request
       on the synchronized request, every access ends in bounded time, an
       access cut by the core reset ends with ERROR, and each reset's minimum
       length covers the other side.
     - bench ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets``
   * - R7
     - high
     - The next PN is set to 2^64 - 2; two frames later the word wraps to 0 and
       PNs repeat under one key.
     - A next PN of 0 marks the association exhausted; a descriptor that
       finds it is dropped and counted, and still switches the stream.
     - Murphi pipeline model; bench ``test=threshold``
   * - R8
     - high
     - Five units: a disabled stream's AN 0 is installed again and a bank still
       holds the old round keys under the same tag.
     - Banks are tagged with the full (stream, AN), and an install clears any
       bank that holds its (stream, AN) before its H block is injected.
     - bench run of the five-unit build (``make bench-five``)
   * - R9
     - medium
     - An install reaches the core in the cycle of a switchover, admission
       still sees the old next AN and no frame in flight, and the next
       descriptor runs on a half-written key.
     - The install enters the context pipeline like a descriptor, and
       descriptors in C0 and C1 count as in flight.
     - Murphi pipeline model; bench ``test=install``
   * - R10
     - high
     - Band B held the key and PN memories, a stream table of 2,256 flops and
       the context and injector logic: 93% of its free area.
     - The SCI table moves to band D beside the frame builder; bands are sized
       from synthesized area.
     - placement run: utilization of each band
   * - R11
     - medium
     - A frame with less than 16 bytes of secure data has its ICV in an early
       beat, so its first beat waits for GHASH; one figure from the contended
       workload hid it.
     - The latency budget includes the ICV path, J0 is injected after the
       keystream blocks, and every run reports the worst latency of frames
       sent into an idle block.
     - bench ``test=short_frames``
   * - R12
     - medium
     - The cell limit is twice the planned 50,000 cells.
     - No change: the limit is a ceiling, and the planned 50,000 decides
       ``ROUND_UNITS``.
     - first synthesis at two and five units
   * - R13
     - medium
     - A trunk from the north edge reaches band B registers about 165 ps
       before band D registers, outside the 30 ps window of the port
       registers.
     - The core clock is buffered to band C and branches north and south with
       balanced delay.
     - clock tree run: spread of port register arrivals at SS and FF
   * - S1
     - high
     - Installing the current AN of a disabled stream marks the next AN ready
       although it has no key; with next-ready set only for AN + 1, installing
       AN 1 and then AN 0 clears it for good.
     - Next-ready is set at completion only for the current AN + 1, and
       cleared at acceptance only when the install shares round-key storage
       with the current AN + 1, or when software changes the current AN.
     - Murphi message model; bench ``test=install``
   * - S2
     - high
     - A frame whose blocks wait in the injector for keystream credits is in
       none of C0, C1, the queue, the ring or the builder, so an install to
       the same round-key storage starts and the frame's later blocks use new
       round keys.
     - Frames are counted per (stream, ``AN[0]``) from C0 until their J0 block
       leaves the ring, and the install waits for a count of zero.
     - Murphi pipeline model; bench ``test=install``
   * - S3
     - high
     - A software PN write meets a descriptor of the same entry in C1; the
       descriptor writes its PN + 1 back after the write, and the written
       value is lost.
     - The access waits until the context pipeline is empty and clears the
       forward, so it is ordered with every descriptor.
     - Murphi pipeline model; bench ``test=registers``
   * - S4
     - medium
     - A 64-bit threshold written as two words is half new for many cycles,
       and a frame in that window switches the association; a live PN read in
       two words can be torn by a carry.
     - The low word is held and the high-word write commits all 64 bits; a
       ``PN_LO`` read captures the high word.
     - bench ``test=registers``

Model-checking counterexamples
------------------------------

The Murphi models of the association life cycle and of the context pipeline
(``make model``) found the cases below while their rules were being settled.
Each rule was then fixed in the specification as it now stands, and both
models pass. Cases 6 and 7 need software's cooperation and stand as software
rules in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - case
     - sequence that broke the rule
     - covered by
   * - M1
     - Disabled stream on AN 0, install AN 3, done: next-ready set while AN 1
       has no key.
     - bench ``test=install`` (S1)
   * - M2
     - Install AN 3, software sets AN 2, AN 3 done, install AN 0: next-ready
       lost although AN 3 is complete.
     - bench ``test=install`` (S1, both orders)
   * - M3
     - Current AN 3, install AN 0 with next-ready set, install AN 0 again:
       the key is rewritten while next-ready stays set.
     - bench ``test=install`` (R2)
   * - M4
     - A frame of AN 0 in flight, the stream disabled, AN 0 installed over it.
     - bench ``test=install`` (S2)
   * - M5
     - An install of AN 1 running, software writes AN 0, the done sets
       next-ready, software writes AN 1: AN 2 marked ready with no key.
     - context unit bench (``make unit-context``), current AN writes
   * - M6
     - The stream switches between software's read of ``STATE`` and its PN
       write, which then lands on the current AN.
     - software rule; no test
   * - M7
     - The stream is enabled while software's PN write for the current AN is
       still queued.
     - software rule; no test
   * - M8
     - The forward matched on stream alone: d1 switches AN 0 to 1 in C1 while
       d2 in C0 keeps AN 0.
     - bench ``test=threshold`` (R5)
   * - M9
     - The read address came from the table: d2 reads an entry in the cycle in
       which d1 writes it.
     - bench ``test=threshold`` (R5)
   * - M10
     - The forward passed PN 1 after an exhausted entry, so PN 1 was sent
       twice.
     - bench ``test=threshold`` (R7)
   * - M11
     - A PN access without the drain read and wrote one address in one cycle.
     - bench ``test=registers`` (S3)
   * - M12
     - Install admitted at request time, on a stale next-ready in C1.
     - bench ``test=install`` (R9)

Release 1.2 order
-----------------

The order for release 1.2 (power at the workload cut by gating the memory
clocks, at 1.171875 GHz, as a drop-in for release 1.0) was read against the
released design before work on it began. Each finding was shown with a
failing case, and the order was corrected as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The packet-number memory's write enable depends on the memory's own
       read data (an exhausted PN is not written) inside the one-cycle loop.
       A clock gate enabled by it must meet setup at its own clock pin,
       which sees the clock before the macro, so the loop loses that margin
       once the tree is built, where placement timing does not show it.
     - The gate enables are risk classes of their own, the PN write gate
       first. Its enable is the write candidate that C1 holds in registers,
       so the write clock may pulse with no write on an exhausted PN. Every
       enable is timed with propagated clocks.
     - risk classes of Route 07 (placed, closed and recovered); hold at every
       memory input in the clock report of sign-off 11
   * - P2
     - medium
     - The scan-stitch clean-up and the gated memory branches in the tree
       change flow scripts that release 1.1 also runs, while only release
       1.0's closed DEF had a recorded hash.
     - The grade's netlist and closed DEF hashes are recorded from a rebuild
       of its release commit, and both releases are rebuilt on 1.2's release
       commit.
     - run record Rebuild 01
   * - P3
     - medium
     - Sign-off's mutant draw counts a mutant that only changes power (an
       enable held high) as proved, so a gate that does too little would go
       unseen.
     - Assertions in the variant's RTL that each memory clock pulses only
       with an access, each seen failing once on an enable held high in a
       unit bench; the power check's instance table shows each gated memory
       near its 3 mW.
     - ``make unit-gating`` (run record Gating 01); power table of sign-off
       11 (run record Power 02)
   * - P4
     - medium
     - The leakage goal comes from 1.2's own closed database, which exists
       only after the flow has run, so the release run and the clean-checkout
       run fell on different commits with different goals, as they did for
       release 1.1.
     - The closed database is built, the goal is taken from sign-off's
       power check on it and committed, and the clean-checkout sign-off and
       the release run both run on that one commit, whose closed DEF must be
       the one the goal came from, byte for byte.
     - run record Sign-off 11
   * - P5
     - high
     - A clock tree rebuilt or gated for power moves the port registers'
       mean arrival. The port budgets count from the block's own mean, so
       sign-off still passes, but the chip clocks the scheduler, the MAC and
       the fabric against release 1.0's arrivals, with no hold budget outside
       the block.
     - The port registers' mean arrival at SS, TT and FF stays within 10 ps
       of release 1.0's with the 30 ps window kept, and the clock report
       fails otherwise; a release that can't hold it is declared no drop-in.
     - ``make clock-report VARIANT=gated`` in sign-off 11's build

Release 1.3 order
-----------------

The order for release 1.3 (spare cells in the base of release 1.2, and a
metal-only ECO stage rehearsed on it as ECO 01, a new ``NEXT_MISSING_ENABLE``
register feeding ``irq``) was read against the requirements, the released
design and the sign-off command's pages before it was issued. Each finding
was shown with a failing case, and the order was corrected as the fix column
says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - An ECO placed on the closed database (``final``) lands on the layout
       before leakage recovery, and a ``[frozen]`` start there fails the
       base-layer check on every cell that recovery swapped.
     - The ECO starts from release 1.3's recovered DEF, whose DEF and GDS it
       first checks against their recorded SHA-256, and its ``[frozen]``
       start names that DEF.
     - ``make eco01-start`` (``eco/eco01/start.sha256``); run record ECO 01
   * - E2
     - high
     - Spare scan flops with tied inputs and ``dont_touch`` fail the scan
       check (a flop on no chain) and stop the tree builder; exempting them
       by name would also exempt a used flop left off every chain.
     - Spare flops are clocked from the clock root before the tree is built,
       stitched into the chains with D tied, and left free of
       ``dont_touch``; a used one changes only its D and the gates in front.
     - placement check and ``make scan-shift`` on 1.3 and on ECO 01's netlist
   * - E3
     - high
     - After recovery the risk classes sit at 5 ps, the router moves
       untouched neighbours and clock trunks in an ECO reroute, and no cell
       may be resized, so a few ps lost on a held path cannot be repaired.
     - Untouched nets keep their wiring as special wiring while only the
       changed nets are routed, clock wires near the change are kept clear,
       taps avoid long nets, and the ECO-prone paths keep a reserve.
     - ``make eco01-wiring`` (self-test ``eco01-wiring-selftest``), the
       ``[frozen]`` check of ECO 01's sign-off, risk classes before and after
   * - E4
     - medium
     - A sign-off of ECO 01 alone, outside ``make signoff``, with no goals,
       would not measure the drop-in arrival and the 30 ps window, which
       only the project's clock report does.
     - ECO 01 keeps release 1.3's goals and is built and judged within
       ``make signoff VARIANT=spares``, with the clock report against 1.0's
       means, scan shift, the four-state reset run and the Vt mix.
     - ``make signoff VARIANT=spares`` from a clean checkout
   * - E5
     - medium
     - Rebuilding the changed cones from a fresh synthesis restructures the
       whole register read mux, about 200 gates of types that no spare
       holds, and would overload band A.
     - The patch is the smallest difference at the old cones' outputs,
       mapped onto spare types, with the ``irq`` term ahead of the
       crossing's first flop; sign-off's equivalence proves it against the
       patched RTL synthesized again.
     - ECO 01: 100 spares used, sign-off's ``equiv`` and ``rtl`` checks
   * - E6
     - medium
     - "Within reach" and "capacity left" had no figure, and the change sits
       in band A alone, so the plan could neither pass nor fail its sizing
       case.
     - The plan derives a reach for each band in um and SS wire delay and
       states the spares left by type in each band after ECO 01.
     - the specification's spare plan; ``make spare-list`` on ECO 01
   * - E7
     - medium
     - The bench list for the new register had no reset case, and both
       equivalence checks compare against the patched RTL, so a register
       reset from the wrong domain would be missed.
     - In the bench's reset runs, each reset alone with its effect on the
       register and ``irq``, and an access to 0x001C in the first cycle
       after each reset ends.
     - ECO 01's patched bench (``test=core_reset``, ``fabric_reset``,
       ``both_resets``, ``next_missing_enable``)

Release 2.0 order
-----------------

The order for release 2.0 (release 1.3's netlist, with gated memory clocks and
spare cells, closed on a die of at most 23,300 um2 against 25,892, and ECO 01
replayed on it) was read against the requirements, the released design and
the macros' LEF sizes before it was issued. Each finding was shown with a
failing case, and the order was corrected as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - The draft kept every target of the specification, while the smaller
       outline cannot meet the starting utilization of 54%: the largest 5:1
       core within 23,300 um2 (65.66 by 328.32 um) leaves 15,194 um2 beside
       the macros, so release 1.3's cells and taps start at 63.6% (64.4%
       with spares), and the placement check fails anything outside 54% by
       more than 2 points.
     - For release 2.0 alone, the derived outline replaces the 54% starting
       utilization and the outline fixed at RTL freeze; the placement check
       takes 2.0's starting utilization from the plan with the same 2-point
       tolerance and keeps 54% for 1.0 to 1.3.
     - ``make check-placement VARIANT=compact`` (plan's statement,
       self-test cases ``plan_far`` and ``plan_silent``);
       ``make check-placement VARIANT=spares`` at 54%
   * - F2
     - high
     - Band C's height is set by its two round-key memories (about 86 um with
       halos) at any outline, so the whole loss of 18.6 um of height falls
       on bands A, B, D1 and D2, which start near 68% against about 58% on
       1.3, while the ring's channel narrows from 31.6 to 27.9 um where
       route 08's S-box gcells already stood at 117% of what detailed
       routing can fill. The draft's "about 65%" hid both.
     - The order states it and asks for each band's utilization at the
       floorplan and after placement, band C's channel width and tightest
       gcells beside 1.3's, and the floorplan's answer in the plan.
     - floorplan attempts of Place 11 at placement and global route
   * - F3
     - medium
     - A leakage goal taken from 2.0's own closed database cannot fail,
       because recovery only moves cells to slower flavours, so a denser
       layout that closes with more upsizing and SLVT would pass, and the
       goal would again be committed after the build it judges.
     - Leakage at most 0.815117 mW, release 1.3's goal, since the netlist is
       1.3's; closed and recovered logic-cell leakage at TT reported beside
       1.3's 54.7 and 16.6 uW.
     - sign-off of release 2.0 (``signoff/goals_compact.toml``)
   * - F4
     - high
     - ECO 01's start file holds 1.3's hashes and the ECO stage took only the
       spares variant; 2.0's start hashes and the replay's ``[frozen]`` table
       exist only after a build, so recorded inside the clean run the start
       check proves nothing, and a GDS with dates would fail its own start.
     - 2.0 and the replay are built in a work tree first, with the recovered
       GDS written without dates; the recovered DEF and GDS SHA-256, the
       port registers' means and the replay's ``[frozen]`` table are
       committed, and the clean checkout checks its recovered DEF and GDS
       against those hashes before the replay.
     - start check of the replay in the clean ``make signoff
       VARIANT=compact`` (``eco/eco01/start_compact.sha256``)
   * - F5
     - medium
     - ECO 01 on 1.3 was judged by the port registers' mean arrival within
       10 ps of 1.0's; 2.0 builds its tree on a shorter strip and is no
       drop-in, so a copied reference would fail 2.0 itself, and none at all
       would let the replay move the means unseen while the integration
       notes give the chip 2.0's means from before the ECO.
     - 2.0's clock report holds no earlier release's means, and its own go
       into the integration notes; the replay's clock report holds the
       means within 10 ps of 2.0's committed ones at SS, TT and FF, with the
       30 ps window.
     - clock report of the replay (``COMPACT_CLOCK_MEANS``)

Release 2.1 order
-----------------

The order for release 2.1 (release 2.0 signed off on one commit, and a
per-stream ``ICV_ERROR`` bit made as an all-layer functional ECO on ECO 01's
replayed database) was read against the requirements, the released design's
RTL, constraints and records, and the sign-off command's pages before it was
issued. Each finding was shown with a failing case, and the order was
corrected as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The start database is filled, and ``[frozen]`` placement means that
       no start cell moves or leaves. The first new cell removes fillers, and
       the only stage that added cells removes and re-creates the whole
       block's fill, so the table fails on thousands of fillers.
     - Only the fillers under the new cells leave, and only the gaps beside
       them are filled again; the table excepts exactly those fillers by
       name, with a reason, and the record gives the cells removed as
       fillers only.
     - ECO 03's ``[frozen]`` figures (cells removed), the project's wiring
       check with its lists of added cells and removed fillers
   * - G2
     - high
     - The ``CTRL`` read-back needs a new ``core_clk`` flop in the register
       block in band A, where the ``fabric_clk`` chain 7 and its spare
       islands sit, so the nearest chain can be chain 7. Shift constraints
       cut hold between the clocks and the crossing check leaves scan paths
       out, so nothing would catch it.
     - New flops join the nearest chain of their own clock (the sibling's
       chain clock), never chain 7; each chain's length before and after and
       the new order are recorded, and scan shift runs on them.
     - scan shift of ECO 03's netlist (one clock per chain), chain record
   * - G3
     - high
     - The replay's worst path at SS is +2.1 ps, ``u_cdc.copy_address[8]`` to
       the template memory's address pins, and ``copy_address[9:6]`` also
       selects the stream for ``CTRL`` reads; a new read mux tapping those
       nets costs about 1 ps a micron of tap.
     - The start's worst path and ECO 01's decode are classes of the risk
       report before and after, and a new load on a net whose worst path
       keeps less than 60 ps at SS is taken behind a new buffer.
     - risk report of ECO 03 (classes ``template_address``,
       ``eco_decode``, ``eco_read_data``)
   * - G4
     - medium
     - The output-port class measures port registers to the ``tx_`` ports.
       The inversion sits before the aligner's ICV and output data
       registers, on register paths in no class, which recovery left near
       its 5 ps floor, so the record would show an unchanged figure while
       the lengthened path went unmeasured.
     - Paths ending at the aligner's ICV and output data registers are
       classes of the risk report, with slack before and after; the
       output-port class stays a drop-in check of its own.
     - risk report of ECO 03 (classes ``aligner_icv``, ``aligner_output``)
   * - G5
     - medium
     - With the bit carried only in the queues that hold a frame record, the
       frame builder pops the next record while the previous frame's blocks
       wait in the block and align FIFOs and its ICV is awaited, so with
       back-to-back shortest frames of a marked and an unmarked stream the
       first frame's ICV would take the second frame's bit.
     - The bit travels with its frame to the aligner's ICV pairing (in the
       side field of the frame's first block, through the block and align
       FIFOs into the aligner's header register), every stage counted; the
       interleaved test uses back-to-back shortest frames of the two streams.
     - ECO 03's patched bench (interleaved test), count in the ECO record
