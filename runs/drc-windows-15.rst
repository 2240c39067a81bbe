DRC windows 15: release 2.1
===========================

Release 2.1 (ECO 03) keeps release 2.0's die of 69.984 x 332.64 um, cut into
7 columns and 34 rows, or 238 windows of 9.998 x 9.784 um. Sign-off's
``drc`` check runs the deck on 48 of them, and ``--seed N`` draws others
(run record DRC windows 10). ECO 03 adds 169 cells in free sites and routes
576 nets again (run record ECO 03), so the windows whose layout differs from
release 2.0's are required windows: each must be checked on release 2.1's
GDS. They were found by comparing the two GDS window by window, given to
``make drc-windows`` as ``DRC_REQUIRE``, and covered by seeds chosen from
screens as far as the time allowed. Each seed ran on one core of its own,
at most six at once::

   signoff run signoff/kasai_msg.toml -D goals=compact -D suffix=-eco03
       -D build=build/compact/eco03b -D design=build/compact/eco03b/design.json
       -D core_period_ps=853.333 -D database=eco03
       --only drc --seed N -j 1 --out FOLDER

from the work tree, with every output folder outside it.

Every run passed with no ``rule/NAME`` item, so every marker was of a rule
that stock blocks break too. Seed 9 ended after the table of record had
started, and was counted by ``drc_windows.py`` on its own.

.. list-table:: Required windows checked on release 2.1's GDS
   :header-rows: 1

   * - GDS SHA-256
     - required windows
     - checked
     - wired, never checked
     - under a macro, never checked
   * - ``5b089cfbabfb...7acfabdd1``
     - 136 of 238
     - 114 (``make drc-windows``, seeds 0, 4, 5, 6, 3 and 10), 121 with seed 9
     - 2 of 120 (c1r0 c6r9)
     - 13 of 16

The GDS
-------

The runs read ECO 03's final GDS in the work tree
(``build/compact/eco03b/flow/eco03/kasai_msg.gds``, SHA-256
``5b089cfbabfb...7acfabdd1``, DEF ``195dbced9896...1ef333f``). Its SHA-256 was
taken before and after every run. Seed 0 is the drc check of Sign-off 18
(``kasai_msg-eco03``), which passed with sign-off's own draw in 2013 s. Its
report names the same GDS with the same SHA-256, and so do the reports of
the runs here, so ``drc_windows.py`` counts them all without
``--same-layout`` or ``--match-content``.

The windows that ECO 03 changed
-------------------------------

Release 2.1's GDS was compared with release 2.0's recovered GDS
(``build/compact/flow/recovered/kasai_msg.gds``, ``690c6ae05431...aeb882``)
with KLayout, as in DRC windows 13: both layouts flattened, each layer
clipped to the window, and the XOR of the two taken. The two outlines are
the same. 136 of the 238 windows differ. In 40 of them the cell layers differ
(GCut, Active, LIG, LISD, V0 and SDT, in some also the Vt layers, and Gate in
c4r0), where the ECO's cells were placed and fillers removed::

   c1r28 c1r33 c2r25 c2r26 c2r28 c2r29 c2r32 c2r33 c3r0 c3r1 c3r3 c3r7
   c3r20 c3r27 c3r28 c3r29 c3r32 c3r33 c4r0 c4r1 c4r29 c4r30 c4r31 c4r32
   c5r1 c5r2 c5r4 c5r8 c5r29 c5r30 c5r31 c5r32 c6r1 c6r2 c6r3 c6r4 c6r6
   c6r29 c6r30 c6r31

The other 96 differ in M1 to M7 and their vias alone, from the nets that
were routed again. No layer above M7 differs. The windows were compared
without the cut's margin of 0.6 um, since the deck keeps only the markers
that touch their own window. Of the 136 required windows, 120 are wired
windows (half or more of the area outside the macros) and 16 lie mostly
under a macro.

Screens and runs
----------------

Seed 0 holds 33 of the required windows, 32 of them wired, which left 88
wired required windows. Seeds 1 to 6 were started as runs at 14:47 UTC, and
the windows that each cut were placed with ``--cut-only`` once its deck had
started. Seeds 7 to 21 were screened, five at a time, each cut in 141 to
171 s and placed in 70 to 107 s on one core. Every one of the 21 draws holds
48 windows. At 14:56, with seeds 1 to 16 placed, every set of six seeds was
counted for the wired required windows that it adds. None adds more than 86
of the 88, and seeds 3, 4, 5, 6, 9 and 10 add 86 and two required windows
under a macro, the most of any set, while keeping four of the six runs
already going. Seeds 1 and 2 were therefore stopped at 14:57 and their
folders set aside, and seeds 9 and 10 took their cores. With seeds 17 to 21,
screened by 15:00, nine sets of six add 86 and none adds more.

.. list-table:: Runs on release 2.1's GDS (``make drc-windows`` on the six folders in the order they ended, then seed 9 alone)
   :header-rows: 1

   * - seed, end (UTC)
     - drc
     - time (s)
     - markers (stock rules)
     - required windows new
     - required windows checked
   * - 0, 14:10 (Sign-off 18, ``-j 8``)
     - pass
     - 2013
     - 39,526 in 14
     - 33 (c3r24 under a macro)
     - 33
   * - 4, 15:51
     - pass
     - 3840
     - 40,409 in 14
     - 30 (c3r27 under a macro)
     - 63
   * - 5, 15:51
     - pass
     - 3852
     - 40,979 in 14
     - 19 (c3r26 under a macro)
     - 82
   * - 6, 15:52
     - pass
     - 3911
     - 39,748 in 14
     - 14
     - 96
   * - 3, 15:53
     - pass
     - 3981
     - 40,214 in 13
     - 10
     - 106
   * - 10, 16:01
     - pass
     - 3821
     - 39,128 in 14
     - 8
     - 114
   * - 9, 16:06 (counted alone)
     - pass
     - 4142
     - 41,434 in 13
     - 7
     - 121

Each run's windows were placed after its cut, while it ran, and those of
seeds 9 and 10 were the same as their screens. The GDS's SHA-256 was the same
before and after each run. The table of the six folders
(the coverage table that ``make drc-windows`` wrote, outside the tree) ends::

   covered: 156 of 238 windows; never checked: 82
   wired windows (half or more of the area outside the macros): 159 of 238; never checked: 14: c0r10 c0r14 c0r32 c1r0 c1r11 c1r12 c1r14 c1r29 c2r19 c3r15 c3r16 c4r17 c5r9 c6r9
   required windows: 136; checked: 114; never checked: 22: c0r32 c1r0 c1r9 c1r11 c1r22 c1r29 c3r15 c3r16 c3r25 c4r17 c4r27 c4r28 c5r9 c5r21 c5r22 c5r23 c5r24 c5r25 c5r26 c5r27 c5r28 c6r9
   choose for the required windows alone: seeds 9 1 7 12; in no screen: c1r22 c4r27 c4r28 c5r21 c5r22 c5r23 c5r24 c5r25 c5r26 c5r27 c5r28

and ``make`` exits with an error, as it must while a required window is
never checked. Seed 9, counted alone , checked 34
required windows, seven of them not checked before (c0r32 c1r11 c1r29
c3r15 c3r16 c4r17 c5r9). A table of all seven folders was
still being made when this record was written.

The windows under the macros
----------------------------

The required windows under the macros hold few signal wires, and no seed
was chosen for them. They are checked where a draw holds them. Named by the
macro with the largest share of each, they are:

.. list-table::
   :header-rows: 1

   * - macro
     - required windows
     - checked (seed)
     - never checked
   * - ``u_injector.u_key_memory`` (fakeram7_64x256)
     - 11
     - c3r24 (0), c3r27 (4), c3r26 (5)
     - c3r25 c4r27 c4r28 c5r24..c5r28
   * - ``u_ring.g_memory[1].u_sram`` (fakeram_256x128)
     - 3
     - none
     - c5r21 c5r22 c5r23
   * - ``u_ring.g_memory[0].u_sram`` (fakeram_256x128)
     - 1
     - none
     - c1r22
   * - ``u_framer.u_template`` (fakeram_256x128)
     - 1
     - none
     - c1r9

Of the 13 never checked, c3r25 is in the draws of seeds 12 and 18 and c1r9
in that of seed 1. The other 11 are in none of the 21 screens.

What was not checked
--------------------

* 15 of the 136 required windows were never checked: the wired windows
  c1r0 and c6r9, and 13 windows under a macro (c1r9 c1r22 c3r25 c4r27 c4r28
  c5r21..c5r28).
* No set of six of the 21 screened seeds holds c1r0 and c6r9 besides the
  rest. c1r0 is in the draws of seeds 7, 11, 13 and 19, and c6r9 in those of
  seeds 1, 14, 16 and 20, so two more runs are needed for them.
* Eleven required windows under the macros are in no screen, and no seed was
  chosen for the windows under the macros.
* Seed 9 is counted only in a table of its own, since it ended after the
  table of record had started.
* Seeds 1 and 2 were stopped at 14:57 after their cut and check nothing.
* The runs were limited to six at once, and the work stopped at 16:10 UTC.
* No window was checked outside ``signoff``.
* Release 2.0's 42 wired windows left by DRC windows 14 were not run.
* Release 1.3's three wired windows left by DRC windows 13: c5r14 and c0r30
  lie in the cuts of seeds 11 and 19, whose drc checks on 1.3's GDS finished
  and passed; seed 13 passed too, but its cut was never placed, so c1r11
  stays unrecorded.
