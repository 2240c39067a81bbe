Runs
====

Every run that decided something has a record beside this table. For the
placement runs, figures are from the placed-timing report
(``place_timing.txt``, at global placement) and the placement check at the
slow corner with ideal clocks, 5% derates and the project's functional
constraints, and hold, the clock tree and routing are not reached. For the
routed runs, timing is the sign-off command's slack group on the final DEF
(both modes, SS, TT and FF), overflow is that of the last global route, DRC
is the detailed router's marker count, and area is that of the logic cells
without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - core WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`place-01-standin`
     - stand-in
     - power grid (failed)
     - not timed
     - not timed
     - not judged
     - not run
     - not run
     - 8,602 before scan
   * - :doc:`place-02-standin`
     - stand-in
     - detailed placement
     - -51.2
     - -174.2
     - not judged
     - 0 in a trial global route
     - not run
     - 9,917 with scan and taps
   * - :doc:`place-03-partial-rtl`
     - RTL, context stand-in
     - detailed placement
     - 24.8
     - 0.0
     - not judged
     - 0.0995 at global placement
     - not run
     - 9,510 with scan
   * - :doc:`place-04-bands`
     - RTL, context stand-in
     - detailed placement
     - -283.5
     - -13,093.4
     - not judged
     - 0.0974 at global placement
     - not run
     - 9,510 with scan
   * - :doc:`place-05-ghash-region`
     - RTL, context stand-in
     - detailed placement
     - -218.4
     - -6,487.6
     - not judged
     - 0.0961 at global placement; 14,463 tracks in a trial global route
     - not run
     - 9,510 with scan
   * - :doc:`place-06-edge-channels`
     - RTL, context stand-in
     - detailed placement
     - -656.6
     - -585,566.9
     - not judged
     - 0.1006 at global placement; 12,232 tracks in a trial global route
     - not run
     - 9,510 with scan
   * - :doc:`place-07-expander-band-b`
     - RTL, context stand-in
     - detailed placement
     - -430.2
     - -31,641.7
     - not judged
     - 0.0949 at global placement; 15,082 tracks in a trial global route
     - not run
     - 9,510 with scan
   * - :doc:`place-08-band-a-density`
     - RTL, context stand-in
     - detailed placement
     - -519.0
     - -5,526.9
     - not judged
     - 0.0974 at global placement; 11,387 tracks in a trial global route
     - not run
     - 9,510 with scan
   * - :doc:`route-01-full-rtl`, first pass
     - RTL of 87fe39c
     - merged GDS
     - -27.1 (sign-off, disturbed run)
     - -27.1 (one endpoint)
     - -29.9 ps (shift, SS)
     - 0 tracks (36 before the new reserve)
     - 0
     - not counted
   * - :doc:`route-01-full-rtl`, second pass
     - RTL of c3bacf3
     - merged GDS
     - +23.4
     - 0.0
     - +8.8 ps, worst of both modes at SS, TT and FF
     - 0 tracks
     - 0
     - 10,421.5
   * - :doc:`route-02-grid-ir`
     - RTL of c3bacf3
     - merged GDS
     - not judged (+24.2 in the ECO's extraction)
     - not judged
     - not judged (+10.0 in the ECO's extraction)
     - 0 tracks
     - 0
     - not counted
   * - :doc:`signoff-01-first-whole`
     - RTL of c3bacf3
     - whole sign-off of route 01
     - +23.4
     - 0.0
     - +8.8 ps
     - 0 tracks
     - 0 router markers; DRC and LVS pass
     - 10,421
   * - :doc:`signoff-02-second-whole`
     - RTL of 25a053e
     - whole sign-off of route 02
     - -59.4 (8 endpoints, SS)
     - -217
     - +8.3 ps
     - 0 tracks
     - 0 router markers; DRC and LVS pass
     - 10,413
   * - :doc:`route-03-eco-margin`
     - RTL of 25a053e
     - merged GDS after the ECO of route 02's routed database
     - +77.8 (sign-off, partial run)
     - 0.0
     - +8.3 ps
     - 0 tracks
     - 0 router markers
     - see sign-off 03
   * - :doc:`signoff-03-third-whole`
     - RTL of 25a053e
     - whole sign-off of route 03
     - +77.8
     - 0.0
     - +8.3 ps
     - 0 tracks
     - 0 router markers; DRC and LVS pass; 11 slew pins over by up to 1.5%
     - 10,411
   * - :doc:`route-04-eco-correlated`
     - RTL of 25a053e
     - merged GDS after an ECO of route 03's routed database on sign-off's extraction
     - +31.6 (the ECO's report on sign-off's extraction)
     - 0.0
     - +10.4 ps
     - 0 tracks
     - 0 router markers
     - see sign-off 04
   * - :doc:`signoff-04-closed`
     - RTL of 25a053e
     - whole sign-off of route 04
     - +31.6
     - 0.0
     - +10.4 ps
     - 0 tracks
     - 0 router markers; DRC and LVS pass; no slew or capacitance miss
     - 10,853
   * - :doc:`recover-02-route04`
     - RTL of 25a053e
     - leakage recovery of route 04's closed database (5,202 swaps, no cell moved, no wire changed)
     - +5.0 (the stage's timer)
     - 0.0
     - +10.1 ps
     - 0 tracks
     - not rerouted
     - 10,853
   * - :doc:`signoff-05-clean`
     - RTL of 25a053e
     - make signoff on a clean checkout of 44a44e9: closed database, recovery, whole sign-off
     - +5.1
     - 0.0
     - +10.1 ps
     - 0 tracks
     - 0 router markers; DRC, LVS and frozen pass; worst slew 0.3196 ns
     - 10,853
   * - :doc:`signoff-06-release`
     - RTL of 25a053e
     - make signoff on a clean checkout of 1ecdf7f, recovery with a 5% slew margin; release 1.0
     - +5.1
     - 0.0
     - +10.1 ps
     - 0 tracks
     - 0 router markers; DRC, LVS and frozen pass; worst slew 0.2969 ns
     - 10,853
   * - :doc:`place-09-grade1250`
     - frozen RTL, 1.25 GHz grade
     - detailed placement
     - +30.7 (800 ps period)
     - 0.0
     - not judged
     - 0 in later global route
     - not run
     - not counted
   * - :doc:`route-05-grade1250`, first pass
     - frozen RTL, 1.25 GHz grade
     - merged GDS; sign-off 07 in part
     - +32.4 (800 ps)
     - 0.0
     - +11.8 ps
     - 0 tracks
     - 0 router markers; three scan outputs without a port buffer
     - not counted
   * - :doc:`route-05-grade1250`, second pass
     - frozen RTL, 1.25 GHz grade
     - merged GDS; sign-off 08, whole, on the closed database
     - +19.4 (800 ps)
     - 0.0
     - +10.4 ps
     - 0 tracks
     - 0 router markers; DRC and LVS pass
     - 10,945
   * - :doc:`recover-03-grade1250`
     - frozen RTL, 1.25 GHz grade
     - leakage recovery of route 05's closed database (8,027 swaps, no cell moved, no wire changed)
     - +5.0 (the stage's timer)
     - 0.0
     - +10.4 ps
     - 0 tracks
     - not rerouted
     - 10,945
   * - :doc:`signoff-09-grade1250-clean`
     - frozen RTL, 1.25 GHz grade
     - make signoff GRADE=1250 on a clean checkout of 822f4f3; SIGNOFF PASS, but pins and one strap apart from 1.0's
     - +5.1
     - 0.0
     - +10.4 ps
     - 0 tracks
     - 0 router markers; DRC, LVS and frozen pass; abstract comparison with 1.0 fails (323 differences)
     - 10,945
   * - :doc:`route-06-grade1250`
     - frozen RTL, 1.25 GHz grade, release 1.0's bands and pins
     - merged GDS; sign-off 10 in part on the closed database
     - +23.3 (800 ps)
     - 0.0
     - +10.9 ps
     - 0 tracks
     - 0 router markers
     - 10,968
   * - :doc:`recover-04-grade1250`
     - frozen RTL, 1.25 GHz grade
     - leakage recovery of route 06's closed database (6,934 swaps, no cell moved, no wire changed)
     - +5.0 (the stage's timer)
     - 0.0
     - +10.9 ps
     - 0 tracks
     - not rerouted
     - 10,968
   * - :doc:`signoff-10-grade1250-release`
     - frozen RTL, 1.25 GHz grade
     - make signoff GRADE=1250 on a clean checkout of 6297fee; release 1.1
     - +4.9
     - 0.0
     - +10.9 ps
     - 0 tracks
     - 0 router markers; DRC, LVS and frozen pass; worst slew 0.2997 ns; abstract equal to 1.0's
     - 10,968
   * - :doc:`route-07-gated`
     - release 1.2 RTL (memory clocks gated), release 1.0's bands and pins
     - merged GDS; sign-off in part on the closed database
     - +41.9
     - 0.0
     - +10.9 ps
     - 0 tracks
     - 0 router markers
     - 10,852
   * - :doc:`recover-05-gated`
     - release 1.2 RTL
     - leakage recovery of route 07's closed database (4,066 swaps, no cell moved, no wire changed)
     - +5.0 (the stage's timer)
     - 0.0
     - +10.9 ps
     - 0 tracks
     - not rerouted
     - 10,852
   * - :doc:`signoff-11-gated-release`
     - release 1.2 RTL
     - make signoff VARIANT=gated on a clean checkout of 0ab320f; first clean-checkout sign-off of release 1.2
     - +4.6
     - 0.0
     - +10.9 ps
     - 0 tracks
     - 0 router markers; DRC, LVS and frozen pass; worst slew 0.298 ns; 48.7 mW
     - 10,852
   * - :doc:`signoff-12-gated-release`
     - release 1.2 RTL, gate assertions fixed
     - make signoff VARIANT=gated on a clean checkout of fe4d567; release 1.2, the same layout as sign-off 11
     - +4.6
     - 0.0
     - +10.9 ps
     - 0 tracks
     - as sign-off 11
     - 10,852
   * - :doc:`place-10-spares`
     - release 1.2 RTL with spare cells (release 1.3)
     - placement and placement check, three runs (spare mix, tie net names)
     - +43.6 (placement repair)
     - 0.0
     - not judged
     - 0 tracks (run 1: 1 track)
     - not run
     - 10,966
   * - :doc:`route-08-spares`
     - release 1.3
     - merged GDS and leakage recovery, without and then with the ECO reserve
     - +39.0 under the reserve; +5.0 recovered
     - 0.0
     - +11.5 ps
     - 0 tracks
     - 0 router markers
     - 10,966
   * - :doc:`signoff-13-spares-release`
     - release 1.3
     - make signoff VARIANT=spares on a clean checkout of 5faf55e; release 1.3
     - +4.8
     - 0.0
     - +11.4 ps
     - 0 tracks
     - DRC, LVS and frozen pass; worst slew 0.304 ns; 48.8 mW
     - 10,966
   * - :doc:`eco-01`
     - release 1.3 with ECO 01's patch (not a release)
     - metal-only ECO on route 08's recovered database; whole sign-off (sign-off 14)
     - see sign-off 14
     - 0.0
     - see sign-off 14
     - not run (changed nets routed alone)
     - 0 violations on changed nets; frozen passes
     - 10,966
   * - :doc:`place-11-compact`
     - release 1.3's netlist on release 2.0's outline
     - placement and global route, five floorplans
     - +57.9 (placement repair, run 5)
     - 0.0
     - not judged
     - 0 tracks (run 2: 1 track)
     - not run
     - 10,205 placed (run 5)
   * - :doc:`route-09-compact`
     - release 2.0
     - closed and recovered (work tree)
     - +25.2 (ECO report, under the reserve)
     - 0.0
     - +10.0 (ECO report)
     - 0 tracks
     - 0
     - see sign-off 15
   * - :doc:`signoff-15-compact-release`
     - release 2.0, f8ffca1
     - whole sign-off of the clean checkout's recovered database
     - +5.2
     - 0.0
     - +10.1 ps
     - 0 tracks
     - DRC, LVS and frozen pass; worst slew 0.3035 ns; 49.3 mW
     - 10,995
   * - :doc:`eco-02-compact`
     - release 2.0 with ECO 01's patch (not a release)
     - metal-only ECO on route 09's recovered database; whole sign-off (sign-off 16)
     - see sign-off 16
     - 0.0
     - see sign-off 16
     - not run (changed nets routed alone)
     - 0 violations on changed nets after three routes; frozen passes
     - see sign-off 16
   * - :doc:`signoff-17-compact-one-commit`
     - release 2.0 and the ECO 01 replay, 3a6dd7f
     - whole sign-off of both within one clean ``make signoff VARIANT=compact`` (exit 0)
     - +5.2 (replay +2.1)
     - 0.0
     - +10.1 ps
     - 0 tracks
     - layouts byte for byte those of sign-offs 15 and 16; every figure equal
     - 10,995
   * - :doc:`eco-03-compact`
     - release 2.1: 2.0 with ECO 01 as replayed and ECO 03's patch
     - all-layer ECO on the replay's routed database: 169 new cells, 576 nets routed
     - see sign-off 18
     - see sign-off 18
     - see sign-off 18
     - not run (changed nets routed alone)
     - 0 violations on changed nets after one route; frozen passes
     - see sign-off 18
   * - :doc:`signoff-18-eco03`
     - release 2.1, work tree
     - whole sign-off of ECO 03's layout and the own scripts
     - -2.4
     - -3.2
     - +0.8 ps
     - not run
     - DRC, LVS and frozen pass; setup at SS in ``signoff/pending``
     - 11,024
   * - :doc:`signoff-19-eco03`
     - release 2.1, stage of 37174b2 (fix session with the hold check), work tree
     - whole sign-off of ECO 03's layout and the own scripts, recorded
     - +1.6
     - 0.0
     - +0.8 ps
     - not run
     - SIGNOFF PASS, 29 checks; own scripts pass
     - 11,024
   * - :doc:`eco-04-mended`
     - release 2.1's RTL with ECO 04's patch
     - function: three mends, a bench test of each failing on 2.1 and passing after, function sign-off
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - bench 16 of 16, coverage, mutants pass
     - not laid out
   * - :doc:`route-10-mended`
     - release 2.2 (55,994 synthesized cells), nine layouts
     - recovered (runs 1, 5, 7, 9); runs 2, 3, 4, 6, 8 stopped at global routing
     - see sign-off 20
     - see sign-off 20
     - see sign-off 20
     - 0 tracks (run 9; 1 to 11 in the stopped runs)
     - 0
     - see sign-off 20
   * - :doc:`signoff-20-mended`
     - release 2.2, 79dade2, work tree
     - whole sign-off and the own scripts, recorded; views written, read back and compared with 2.0's
     - +5.0
     - 0.0
     - +11.0 ps
     - 0 tracks
     - SIGNOFF PASS, 29 checks; own scripts pass; abstract equals 2.0's
     - 11,035
   * - :doc:`signoff-21-mended-one-commit`
     - release 2.2, c6bd778, clean clone
     - whole sign-off and the own scripts in one clean ``make signoff VARIANT=mended``; ``--release``
     - +5.0
     - 0.0
     - +11.0 ps
     - 0 tracks
     - SIGNOFF PASS, 28 checks (lock not applicable); own scripts pass; ``--release`` 29 checks
     - 11,035

The stand-in is a generated netlist with the block's ports, unit instance
names, clocks and the six macros, at about the planned size (50,051 cells). It
carries none of the block's function, so its slack says nothing about the RTL.
Places 03 to 08 used the RTL of every unit but the context unit, which was
not written yet and had a stand-in of the same ports in the build folder.

Runs that only prove a netlist against the RTL reach no new stage, so they
have a record without a row: :doc:`equivalence-01-stale-netlist` found why
the proof of route 01 gave no answer. :doc:`equivalence-02-content-check` shows the
content check refusing a stale netlist. :doc:`correlation-01` set the ECO's
timing beside sign-off's, pin by pin, and :doc:`correlation-02-grade1250`
did so again at 800 ps. :doc:`views-01`, :doc:`views-02-final` and
:doc:`views-03-grade1250` read every hand-off view back, and
:doc:`views-04-port-optimism` found why the top-level check read ports better
than sign-off. :doc:`correlation-03-gated` checked the ECO margins on release
1.2. :doc:`rebuild-01-references` rebuilt both released databases byte for
byte on release 1.2's commit. :doc:`power-01-release10` and
:doc:`power-02-gated` break the power at the workload down by unit and kind
before and after the memory clock gates, and :doc:`gating-01-unit` shows each
gate's assertion failing on an enable held high or low. :doc:`views-05-gated`
wrote and read back the hand-off views of release 1.2, and
:doc:`views-06-spares` those of release 1.3. :doc:`correlation-04-spares`
checked the ECO margins on release 1.3. :doc:`signoff-14-eco01` is the
sign-off of ECO 01 within release 1.3's ``make signoff``, and
:doc:`rebuild-02-references` rebuilt releases 1.0 to 1.2 on release 1.3's
commit. :doc:`risk-report-ports` made the risk report time each port against
the constraints' reference, :doc:`views-07-compact` wrote and read back
release 2.0's views and checked its abstract as a derivative of 1.0's,
:doc:`correlation-05-compact` checked the ECO margins on release 2.0,
:doc:`signoff-16-eco01-compact` is the sign-off of the ECO 01 replay within
release 2.0's ``make signoff``, :doc:`rebuild-03-references` rebuilt releases
1.0 to 1.3 on release 2.0's commit, and :doc:`drc-windows-13` and
:doc:`drc-windows-14` checked further DRC windows of releases 1.3, ECO 01
and 2.0. :doc:`rebuild-04-references` rebuilt releases 1.0 to 1.3 and ECO 01
on 1.3 on release 2.0's one commit, and :doc:`ir-trace-01` traced release
2.0's static drop to rails beside the macros without via stacks. :doc:`signoff-17-compact-one-commit` signed off 2.0
and the replay in one clean ``make signoff`` of 3a6dd7f. :doc:`drc-windows-15` checked 121 of the 136 windows of release 2.1's
GDS whose layout differs from 2.0's. :doc:`eco-04-mended` mended three
function defects of 2.1's RTL, :doc:`route-10-mended` laid the result out as
release 2.2 on 2.0's outline, and :doc:`signoff-20-mended` signed it off.
:doc:`bench-01-mended` caught the six survivors of a second draw of mutants
on 2.2 with a second testbench, and ran 2.2's bench in the four-state
simulator, where one run fails on an assertion over a round-key record that
no install has filled. :doc:`drc-windows-16` checked every wired window of
2.2's GDS with eleven seeds beyond sign-off's own, and
:doc:`signoff-21-mended-one-commit` signed 2.2 off in one clean ``make
signoff`` of c6bd778, on sign-off 20's layout byte for byte.
:doc:`bench-02-five-units` put the five-unit bench into CI and saw each of
its runs fail on a removed write enable of the banked round keys.
