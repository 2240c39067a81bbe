DRC windows 13: release 1.3 and ECO 01
======================================

Sign-off's ``drc`` check runs the deck on 58 of the die's 288 windows, and
``--seed N`` draws others (run record DRC windows 10). As in DRC windows 11
and 12, seeds were screened, ``make drc-windows`` with ``DRC_SCREENS`` picked
the seeds whose draws hold the windows not yet checked, and each picked seed
ran on one core, at most three runs or screens at once::

   signoff run signoff/kasai_msg.toml --only drc --seed N -j 1 --out FOLDER

from a clone of release 1.3's tree (5faf55e). Release 1.3's runs took
``-D goals=spares -D suffix=-spares -D build=BUILD -D design=BUILD/design.json
-D core_period_ps=853.333`` with the release build's ``build/spares`` as
BUILD, and ECO 01's runs took ``-D goals=spares -D suffix=-eco01 -D
build=BUILD -D design=BUILD/design.json -D core_period_ps=853.333 -D
database=eco01`` with its ``build/eco01``. Every run that finished passed
with no ``rule/NAME`` item, so every marker was of a rule that stock blocks
break too.

.. list-table:: Windows checked on each GDS (``make drc-windows`` on every finished run)
   :header-rows: 1

   * - GDS
     - SHA-256
     - checked in DRC windows 12
     - checked now
     - wired windows never checked in DRC windows 12
     - now
   * - release 1.3
     - ``c2109ccac3fa...7480e``
     - 164 of 288
     - 216 of 288
     - 52
     - 3
   * - ECO 01
     - ``306f2fae0a64...2d180``
     - 58 of 288 (its sign-off)
     - 179 of 288, and all 20 windows that the ECO changed
     - not counted
     - 37, none of them changed by the ECO

Runs whose report names no GDS
------------------------------

Sign-off records in ``report.json`` only the input files under the project's
root. Six runs (release 1.3's seeds 3, 10 and 5, and ECO 01's seeds 4, 17
and 12) were given the release build by its absolute path, and their reports
name no input at all, so ``drc_windows.py`` refused them as runs of another
layout::

   drc_windows: error: .../runs13/seed-3: its report names no input GDS with the given GDS's content (no GDS at all); a run of another layout

Each of them logged the SHA-256 of the GDS that it was given before it
started and after it ended, and neither file changed. The later runs read
byte-for-byte copies of the two GDS, their DEFs and ``design.json`` within the
clone (``-D build=build/spares`` or ``build/eco01``), and their reports name
the GDS.

``drc_windows.py`` now takes ``--match-content`` (``DRC_MATCH_CONTENT=1``). A
run whose report names no GDS then counts only where every one of its window
files holds the shapes of the given GDS inside its window, outside the
macros' outlines, on every layer that the file holds. The cut adds the
macros' LEF pins, and it draws the design's pins on their metal, so a file
may add to a metal the GDS's own pin shapes of it (datatype 251) and nothing
else. Release 1.3's seed 10 matched release 1.3's
GDS on all 58 windows, with only the pin layers 50/251 and 90/251 left out of
the cut, and the same run was refused on ECO 01's GDS at the first window of
band A that it holds::

   drc_windows: error: runs13/seed-10: its report names no GDS, and window7.gds does not match the GDS in c6r34: layer 70/0 differs over 0.0058 um2 within (58.816,334.325;58.848,334.507)

A first form that compared the files with the GDS exactly failed on the
unconnected input ``ahb_htrans[0]``, whose M5 pin has no wire under it (the
file holds it on 50/0, the GDS on 50/251 alone).

Release 1.3
-----------

Release 1.3's recovered GDS in the release build carries no dates
(``c2109ccac3fa...7480e``). The runs of DRC windows 12 read a dated write of
the same layout (``5f8523b625a9...97708``), which ``--same-layout`` accepts.
Seed 0 is the release build's own sign-off (``kasai_msg-spares``, 2085 s).

Fifteen seeds were screened on release 1.3's GDS (1, 2, 3, 5, 7 to 13, 17,
18, 20 and 22), most of them cut in 147 to 213 s and placed in 91 to 123 s
on one core, and counted with the five screens of DRC windows 12. Seeds were
picked as the screens came in, by the wired windows that each adds to those
not yet checked: 3 and 10 first, then 5, 1 and 6. After 3 and 10 had run,
``make drc-windows`` picked 19, 1, 6, 7 and 11 for the 23 wired windows left,
ten of which seed 5, then running, holds. The windows of seeds 10, 5, 1 and 6
were placed after their cut, and each matched the screen.

A screen stops its run once the deck starts on the first window. The deck's
KLayout runs in a process group of its own, so stopping the run's process
group left it running, and the screens were changed to stop every process of
the run's session instead.

.. list-table:: Runs on release 1.3's GDS (``make drc-windows`` on the nine folders, in the order they ran)
   :header-rows: 1

   * - seed
     - drc
     - time (s)
     - markers (stock rules)
     - new
     - covered
   * - 0, 25, 4, 21 (DRC windows 12)
     - pass
     -
     -
     -
     - 164
   * - 3, 2026-12-27 04:18
     - pass
     - 4146
     - 42,734 in 14
     - 15
     - 179
   * - 10, 04:48
     - pass
     - 3878
     - 40,715 in 14
     - 14
     - 193
   * - 5, 05:34
     - pass
     - 4015
     - 41,984 in 13
     - 11 (c4r26 under a macro)
     - 204
   * - 1, 06:36
     - pass
     - 4000
     - 41,693 in 14
     - 7 (c0r23 under a macro)
     - 211
   * - 6, 07:04
     - pass
     - 3806
     - 42,382 in 14
     - 5 (c5r29 under a macro)
     - 216

Seeds 3, 10 and 5 count by ``--match-content``, and seeds 1 and 6 read the
copy in the clone.

.. code-block:: text

   covered: 216 of 288 windows; never checked: 72
   signal wire points per window (DEF): checked median 10076, never checked median 66; die median 8766, max 18368
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 3: c0r30 c1r11 c5r14
   choose: seeds 7 11 19; in no screen: none

Seeds 19, 11 and 13 hold the last three wired windows (c0r30, c5r14 and
c1r11). They started at 06:36, 06:41 and 07:06 UTC and were still running at
07:30, so they are not counted here. Seed 13 ran in place of the script's
seed 7, since its draw also holds c0r18 and c1r23 under round-key memory 0.

ECO 01
------

The windows that ECO 01 changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 01's GDS was compared with release 1.3's recovered GDS window by window
with KLayout: both layouts flattened, each of their 42 layers clipped to the
window, and the XOR of the two taken. Twenty windows differ, all 16 of rows 34
and 35 and c1r33 to c4r33, and only on M2 to M7 and V1 to V6 (GDS layers 20
to 70). No cell, M1 or pin layer differs, as a metal-only change
requires.

.. code-block:: text

   window  layers that differ                       XOR area (um2)
   c0r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6              1.156
   c1r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6              6.072
   c2r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        8.034
   c3r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        8.173
   c4r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        5.666
   c5r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        1.769
   c6r35   M4 V4 M5 M6                                0.527
   c7r35   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        1.226
   c0r34   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        3.329
   c1r34   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7        8.243
   c2r34   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7       10.711
   c3r34   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7       10.499
   c4r34   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6              4.446
   c5r34   M2 V1 V2 M3 V3 M4 V4 M5 V5 M6              3.037
   c6r34   M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7           1.283
   c7r34   M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7           1.365
   c1r33   M2 V2 M3 V3 M4                             0.035
   c2r33   M2 M3 V3 M4 V4 M5                          0.236
   c3r33   M2 V2 M3 V3 M4 V4 M5                       0.725
   c4r33   M2 V1 V2 M3 V3 M4 V4 M5                    0.347

With each window grown by the cut's margin of 0.6 um, c0r33 differs as well,
in M3, V3 and M4 wires of c0r34 and c1r33 that reach into its margin, while
rows 31 and 32 stay the same. c0r33 is not required, because the deck keeps
only the markers that touch their own window, and those wires lie in c0r34
and c1r33.

The twenty windows are the required windows of ECO 01's GDS, given to
``make drc-windows`` as ``DRC_REQUIRE``.

Runs on ECO 01's GDS
~~~~~~~~~~~~~~~~~~~~

ECO 01's sign-off run (seed 0) had checked five of the twenty (c0r34, c1r33,
c2r33, c5r34, c7r35). Seeds 1 to 5 were screened on ECO 01's GDS. The draws
of seeds 2, 3, 4 and 5 were the same as release 1.3's, and seed 1's differed
in one window (c2r34 on ECO 01 for c5r22), so release 1.3's screens were used
to pick ECO 01's seeds too. The windows of seeds 17, 12 and 10 were placed
after their cut, and each matched release 1.3's screen of the seed.

Seed 4 was the screens' pick, and seeds 17, 12 and 10 followed from release
1.3's screens for the windows left.

.. list-table:: Runs on ECO 01's GDS (``make drc-windows`` with ``DRC_REQUIRE`` on the five folders, in the order they ran)
   :header-rows: 1

   * - seed
     - drc
     - time (s)
     - markers (stock rules)
     - required windows first checked
     - covered
   * - 0, 2026-12-27 01:57 (ECO 01's sign-off)
     - pass
     - 1830
     - 41,363 in 14
     - c0r34 c1r33 c2r33 c5r34 c7r35
     - 58
   * - 4, 04:27
     - pass
     - 4374
     - 42,748 in 13
     - c2r34 c3r33 c3r34 c4r33 c4r35 c6r34 c6r35
     - 102
   * - 17, 05:27
     - pass
     - 4134
     - 42,102 in 14
     - c0r35 c1r35 c2r35 c3r35 c4r34
     - 136
   * - 12, 05:58
     - pass
     - 4179
     - 43,109 in 14
     - c1r34 c5r35
     - 156
   * - 10, 06:41
     - pass
     - 3992
     - 40,763 in 14
     - c7r34
     - 179

Seeds 4, 17 and 12 were given the build by its absolute path and count by
``--match-content``. Seed 10 read the copy in the clone.

.. code-block:: text

   covered: 179 of 288 windows; never checked: 109
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 37
   required windows: 20; checked: 20; never checked: 0: none

Every window whose wiring ECO 01 changed has been checked on ECO 01's GDS
with no rule failed. Its other windows hold release 1.3's layout, which the
runs on release 1.3 cover, and no seed was picked for them.

``--require``
-------------

``drc_windows.py --require`` (``DRC_REQUIRE``) names windows that must be
checked on the GDS, as ``cNrM`` or as files that list them. The table gives
the run that first checked each of them. Every one left unchecked is printed
as a MISS and makes the script exit with 1. With ``--choose`` the script picks
seeds for the required windows, whatever their macro share, together with the
wired windows, and also for the required windows alone. The self-test
(``make drc-windows-selftest``) adds a run that checks two of the four
windows of its die:

.. code-block:: text

   fails as it must: c2r0 is no window
   fails as it must: MISS required window c0r0: never checked
   required windows: 2; checked: 2; never checked: 0: none
   fails as it must: MISS required window c0r0: never checked
   choose for the required windows alone: seeds 12; in no screen: none

and, for ``--match-content``, a run whose report names no GDS:

.. code-block:: text

   fails as it must: no GDS at all
   fails as it must: match-content needs --def and --lef
   fails as it must: window1.gds does not match the GDS in c1r0
   fails as it must: a run of another layout

together with a pass on a die that holds the run's shapes and a pin shape on
20/251 that the run draws on 20/0. With the pin allowance removed, that pass
fails (``window3.gds does not match the GDS in c1r1: layer 20/0``).

The windows under the macros
----------------------------

Of release 1.3's 74 windows mostly under a macro, five have been checked
(c0r23, c4r26, c5r29, c6r14 and c6r29), all as the draws gave them. The 69
never checked are, by the macro with the largest share of each:

.. code-block:: text

   u_framer.u_template (fakeram_256x128)           c0r2..c0r9 c1r2..c1r9
   u_ring.g_memory[0].u_sram (fakeram_256x128)     c0r17..c0r22 c0r24 c1r17..c1r24
   u_ring.g_memory[1].u_sram (fakeram_256x128)     c6r17..c6r24 c7r17..c7r24
   u_injector.u_h_memory (fakeram7_128x64)         c6r15 c6r16 c7r14..c7r16
   u_injector.u_key_memory (fakeram7_64x256)       c4r27..c4r29 c5r26..c5r28 c6r25..c6r28 c7r25..c7r29
   u_context.u_pn_memory (fakeregfile_64x64)       c0r31 c0r32

The deck reads the macros as black boxes with their LEF pins. These windows
hold a median of 66 points of signal wire, against 10,076 for the windows
checked.

What was not done
-----------------

* Release 1.3's wired windows c0r30, c1r11 and c5r14 were not checked by
  07:30 UTC. Seeds 19, 11 and 13 hold them and were still running, each with
  its own folder beside the others. They read the copy in the clone, so
  ``make drc-windows`` counts them like seeds 1 and 6 once they end. Seed 19
  ended at 07:42 with a pass (3979 s, no ``rule/NAME`` item) after the tables
  above were made, and is not counted in them.
* No seed was picked for the 69 windows of release 1.3 mostly under a macro.
* ECO 01's windows outside the twenty it changed were checked only as far as
  its five runs drew them (179 of 288 in all). They hold the same shapes as
  release 1.3's windows.
* ECO 01's screens covered seeds 1 to 5 only. Its later seeds were picked
  from release 1.3's screens, and each run's cut was placed to confirm the
  draw, but ``make drc-windows`` on ECO 01 chooses from its own five screens
  alone.
* The per-window comparison of the two GDS was made with a KLayout script
  outside the project, and its list of windows is typed into this record.
* Six runs were given the release build by its absolute path, and count only
  by the content of their windows.
* No window was checked outside ``signoff``.
