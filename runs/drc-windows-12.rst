DRC windows 12: the last wired windows of releases 1.1 and 1.2
==============================================================

Sign-off's ``drc`` check runs the deck on 58 of the die's 288 windows, and
``--seed N`` draws others (run record DRC windows 10). As in DRC windows 11,
seeds were screened, ``make drc-windows`` with ``DRC_SCREENS`` picked the
seeds whose draws hold the wired windows not yet checked, and each picked
seed ran on one core from its release's own tree, at most three at once::

   signoff run signoff/kasai_msg.toml --only drc --seed N -j 1 --out FOLDER

with the release's ``-D`` settings. Every run that finished passed with no
``rule/NAME`` item, so every marker was of a rule that stock blocks break
too. Every wired window of releases 1.1 and 1.2 has now been checked.

.. list-table:: Windows checked on each release's GDS (``make drc-windows`` on every finished run)
   :header-rows: 1

   * - release
     - GDS SHA-256
     - checked in DRC windows 11
     - checked now
     - wired windows never checked in DRC windows 11
     - now
   * - 1.1
     - ``ee569100540a...e956b``
     - 199 of 288
     - 222 of 288
     - 19
     - 0
   * - 1.2
     - ``eaf8d9057a71...d5f4e``
     - 137 of 288
     - 219 of 288
     - 78
     - 0
   * - 1.3
     - ``5f8523b625a9...97708``
     - none
     - 103 of 288
     - no run
     - 112

Runs finished after DRC windows 11
----------------------------------

The runs that were going when DRC windows 11 was written, and the seeds
queued behind them, went on after it. Each of their folders holds a
``report.json`` and the report and log of every window, and
``drc_windows.py`` accepted each one (the deck finished on every window and
the report names the release's GDS), so they are counted here at the dates
of their reports. Two runs of that queue were stopped before they ended and
hold no ``report.json``: seed 27 on release 1.2 after 43 of its 58 windows,
and seed 87 on the grade after 38. They count for nothing, and seed 27 ran
again.

.. list-table::
   :header-rows: 1

   * - release
     - seed
     - drc
     - time (s)
     - markers (stock rules)
   * - 1.2
     - 21
     - pass
     - 4022
     - 41,004 in 13
   * - 1.2
     - 19
     - pass
     - 3616
     - 41,930 in 14
   * - 1.2
     - 6
     - pass
     - 3757
     - 42,454 in 13
   * - 1.2
     - 10
     - pass
     - 3888
     - 40,642 in 14
   * - 1.2
     - 3
     - pass
     - 2878
     - 42,214 in 14
   * - 1.2
     - 1
     - pass
     - 2938
     - 41,708 in 15
   * - 1.1
     - 25
     - pass
     - 4068
     - 42,570 in 14
   * - 1.1
     - 6
     - pass
     - 3779
     - 42,902 in 13
   * - 1.1
     - 7
     - pass
     - 3520
     - 42,384 in 13
   * - 1.1
     - 19
     - pass
     - 3067
     - 42,521 in 14

Release 1.2's GDS
-----------------

The runs of release 1.2 in DRC windows 11, and the six above, read the
working build's GDS (SHA-256 ``87643e9e56fa...3c7ef``). The release build of
fe4d567, on which sign-off 12 ran, wrote its own GDS
(``eaf8d9057a71...d5f4e``) from the same recovered DEF
(``119ee5d3...0417``). Both files hold the same 10,901,659 GDSII records and
differ only in the dates of the BGNLIB record and of 209 BGNSTR records.
``drc_windows.py`` now takes such a file with ``--same-layout``
(``DRC_SAME_LAYOUT`` in ``make drc-windows``). It compares the two streams
record by record, and only where nothing but those dates differs does it
count the runs and screens of the other file. Release 1.2's coverage is now
laid on the release build's GDS. Its seed 0 is sign-off 12's own run, which
cut the same 58 windows as the working build's seed 0 in DRC windows 11, and
the new seed ran on the release build's GDS.

The self-test (``make drc-windows-selftest``) checks that a run of its die
counts on a copy with other dates only when that copy is named with
``--same-layout``, and that a die whose one shape lies on another layer is
refused (exit 2)::

   drc_windows: error: .../die.gds: not the same layout as .../relayered.gds apart from its dates: record 8 at byte 108 (type 0x0d) differs

Runs stopped from outside
-------------------------

At 22:15:38 UTC the first runs of seeds 27 and 32 on release 1.2, and of seed
16 on the grade, ended together with exit status 143 (SIGTERM) after 49, 49
and 33 of their 58 windows. The signal did not come from these runs. They
hold no ``report.json`` and count for nothing. Seeds 27 and 16 ran again from
the start. Seed 32, which would only have added two windows under macros,
was not run again.

Release 1.2
-----------

Seed 27 was the script's pick for the last three wired windows.

.. list-table:: Runs on release 1.2's GDS (``make drc-windows`` on the ten folders, in the order they ran)
   :header-rows: 1

   * - seed
     - drc
     - time (s)
     - new
     - covered
   * - 0, 2026-12-26 15:50 (sign-off 12)
     - pass
     - 2280
     - 58
     - 58
   * - 4, 15:09
     - pass
     - 4423
     - 44
     - 102
   * - 25, 16:38
     - pass
     - 5076
     - 35
     - 137
   * - 21, 17:07
     - pass
     - 4022
     - 30
     - 167
   * - 19, 17:39
     - pass
     - 3616
     - 14
     - 181
   * - 6, 18:41
     - pass
     - 3757
     - 11
     - 192
   * - 10, 18:44
     - pass
     - 3888
     - 10
     - 202
   * - 3, 19:29
     - pass
     - 2878
     - 7
     - 209
   * - 1, 19:33
     - pass
     - 2938
     - 7
     - 216
   * - 27, 23:27
     - pass
     - 3900 (42,201 markers in 14 stock rules)
     - 3 (c1r11, c1r13, c4r14)
     - 219

.. code-block:: text

   covered: 219 of 288 windows; never checked: 69
   signal wire points per window (DEF): checked median 9946, never checked median 67; die median 8851, max 18718
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 0: none

Release 1.1
-----------

The script picked seed 12 for c3r25, the grade's last wired window. Seed 16
holds the same window and also c1r20, under round-key memory 0, which no run
had checked, so seed 16 ran in its place.

.. list-table:: Runs on the grade's GDS after DRC windows 11 (``make drc-windows`` on the twelve folders, in the order they ran)
   :header-rows: 1

   * - seed
     - drc
     - time (s)
     - new
     - covered
   * - 0 to 4, 13, 10 (DRC windows 10 and 11)
     - pass
     -
     -
     - 199
   * - 25, 2026-12-26 17:39
     - pass
     - 4068
     - 8
     - 207
   * - 6, 18:10
     - pass
     - 3779
     - 6
     - 213
   * - 7, 19:09
     - pass
     - 3520
     - 5
     - 218
   * - 19, 20:00
     - pass
     - 3067
     - 2
     - 220
   * - 16, 23:28
     - pass
     - 3941 (43,763 markers in 12 stock rules)
     - 2 (c1r20, c3r25)
     - 222

.. code-block:: text

   covered: 222 of 288 windows; never checked: 66
   signal wire points per window (DEF): checked median 10064, never checked median 74; die median 8859, max 18148
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 0: none

Release 1.3
-----------

Release 1.3 is the build with spare cells (``build/spares``). Its recovered
GDS was written at 22:15 UTC (SHA-256 ``5f8523b625a9...97708``, DEF
``3a6c365b...3a33``) and had not changed for 20 minutes when the GDS, the DEF
and ``design.json`` were copied into a clone of the project (6143182), from
which every screen and run of this section started, so that a rebuild could
not change them under a run. Sign-off's own run of ``kasai_msg-spares`` on
the same GDS gave seed 0 (1851 s, 41,356 markers in 14 stock rules). Seeds 4,
25, 21, 19 and 6 were screened (cut in 123 to 177 s), and from the first four
screens the script picked 25, 4, 21 and 19. Seed 25 passed (4586 s, 42,416
markers in 14 stock rules).

At 23:58 UTC the GDS in ``build/spares`` was written again
(``c2109ccac3fa...7480e``). It holds the same 10,960,414 records as the copy,
and only the dates of the BGNLIB record and of 224 BGNSTR records differ, so
``--same-layout`` accepts the runs above for it as well.

.. code-block:: text

        0  2026-12-26 22:52 UTC pass         1851      58   58    58  -
       25  2026-12-27 00:20 UTC pass         4586      58   45   103  -
   covered: 103 of 288 windows; never checked: 185
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 112
   choose from 5 screened seeds for the 112 wired windows never checked (the fewest seeds):
     seed 4 adds 33
     seed 21 adds 27
     seed 19 adds 14
     seed 6 adds 9
   choose: seeds 4 21 19 6; in no screen: c0r13 c0r14 c0r33 c1r11 c1r13 c1r29 c2r28 c3r4 c3r5 c3r26 c3r35 c4r11 c4r14 c5r14 c5r16 c5r17 c5r19 c5r21 c5r24 c5r25 c6r6 c6r9 c7r0 c7r3 c7r4 c7r6 c7r8 c7r12 c7r34

Seeds 4 and 21 started at 23:34 UTC and seed 19 at 00:24 UTC, and all three
were still running when this record was written. They are not counted. The
112 wired windows of release 1.3 never checked include 29 that none of the
five screens holds, so more seeds must be screened.

The windows under the macros
----------------------------

The windows never checked are, on releases 1.1 and 1.2, all mostly under a
macro. Named by the macro with the largest share of each, those of release
1.2 are:

.. code-block:: text

   u_framer.u_template (fakeram_256x128)              c0r2..c0r9 c1r2..c1r9
   u_ring.g_memory[0].u_sram (fakeram_256x128)        c0r17..c0r22 c0r24 c1r17..c1r24
   u_ring.g_memory[1].u_sram (fakeram_256x128)        c6r17..c6r24 c7r17..c7r24
   u_injector.u_h_memory (fakeram7_128x64)            c6r15 c6r16 c7r14..c7r16
   u_injector.u_key_memory (fakeram7_64x256)          c4r27..c4r29 c5r26..c5r28 c6r25..c6r28 c7r25..c7r29
   u_context.u_pn_memory (fakeregfile_64x64)          c0r31 c0r32

The macros of the grade are placed as on release 1.2. Its 66 windows never
checked are release 1.2's but for c0r18, c1r20 and c1r23 of round-key memory
0, which runs on the grade checked:

.. code-block:: text

   u_ring.g_memory[0].u_sram (fakeram_256x128)        c0r17 c0r19..c0r22 c0r24 c1r17..c1r19 c1r21 c1r22 c1r24

The deck reads the macros as black boxes with their LEF pins, so a window
under one holds little but the macro's pins and the wires over it. These
windows hold a median of 67 points of signal wire on release 1.2, against
9,946 for the windows checked.

What was not done
-----------------

* The windows mostly under a macro were not all checked: 69 of 74 on release
  1.2 and 66 of 74 on the grade. No seed was picked for them, since
  a screen holds such a window in about one seed of a hundred and each run
  takes 48 to 85 minutes on one core.
* Release 1.3 has 112 wired windows and 73 windows under macros never
  checked. Seeds 4, 21 and 19 were still running, and 29 of its wired
  windows are in no screen yet.
* Seed 32 of release 1.2 was stopped from outside and not run again.
* No window was checked outside ``signoff``. The release trees
  (``git status``) were the same before and after the runs
  (``runs/signoff.csv`` modified, as found).

Release 1.3's seeds 4 and 21, still running when the table above was made,
finished and passed (6,215 s and 6,256 s, no ``rule/NAME`` item). Counted
with the four earlier runs on the same layout (``--same-layout`` with the
release's undated GDS, ``c2109ccac3fa...480e``), release 1.3 stands at 164 of
288 windows, with 52 wired windows and 72 windows mostly under a macro never
checked. Seed 19 on 1.3 was stopped at 23 of its 58 windows to free a core
for the release runs and is not counted. ECO 01's GDS had only its own
sign-off's draw of 58 windows; the windows whose wiring ECO 01 changed (band
A) were not drawn on purpose.
