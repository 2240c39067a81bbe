DRC windows 10: coverage of the sampled DRC deck on release 1.0
===============================================================

On ASAP7, sign-off's ``drc`` check runs the flow's KLayout deck on a draw of
the die's windows of about 10 um only: on kasai_msg, 58 of the 288 windows
(8 columns of 9.214 um by 36 rows of 9.758 um over the 73.71 x 351.27 um
outline), and ``--seed N`` draws others. The release sign-off checked seed 0
alone. On 2026-12-26, further seeds ran on the released GDS of 1.0
(``build/flow/recovered/kasai_msg.gds`` of the release build, a clean clone of
1ecdf7f, SHA-256 2a48632587fe...7fe7c, the input that every run's
``report.json`` names), each from that clone's root as::

   signoff run signoff/kasai_msg.toml --only drc --seed N -j 3 --out FOLDER

each seed with a folder of its own outside the build and pinned to three
cores (seed 1 alone ran with ``-j 4`` on four). ``scripts/drc_windows.py`` placed every
window that a run cut on the die's grid and wrote the table below (``make
drc-windows``, on the folders in the order they ran).

**Result.** Every run's drc check passed: no ``rule/NAME`` item failed, in any
window checked, so no miss of release 1.0 was found. Together the eleven runs
checked 222 of the 288 windows; 66 were never checked.

.. list-table:: Runs on the released GDS of 1.0, named by seed and the date its report was written (UTC); time is the drc check's own (database check, cut and deck)
   :header-rows: 1

   * - run
     - drc
     - items not passed
     - time (s)
     - windows checked
     - new
     - covered
   * - seed 0, 2026-12-26 04:24 (release sign-off, ``build/signoff/kasai_msg``)
     - pass
     - none
     - 1464 (in the whole run)
     - 58
     - 58
     - 58
   * - seed 1, 2026-12-26 06:35 (``-j 4``)
     - pass
     - none
     - 1162
     - 58
     - 39
     - 97
   * - seed 2, 2026-12-26 07:07
     - pass
     - none
     - 1406
     - 58
     - 29
     - 126
   * - seed 4, 2026-12-26 07:35
     - pass
     - none
     - 1698
     - 58
     - 22
     - 148
   * - seed 9, 2026-12-26 07:57
     - pass
     - none
     - 1315
     - 58
     - 24
     - 172
   * - seed 13, 2026-12-26 08:26
     - pass
     - none
     - 1726
     - 58
     - 16
     - 188
   * - seed 5, 2026-12-26 08:50
     - pass
     - none
     - 1426
     - 58
     - 10
     - 198
   * - seed 10, 2026-12-26 09:11
     - pass
     - none
     - 1233
     - 58
     - 8
     - 206
   * - seed 32, 2026-12-26 09:34
     - pass
     - none
     - 1407
     - 58
     - 8
     - 214
   * - seed 38, 2026-12-26 09:59
     - pass
     - none
     - 1502
     - 58
     - 5
     - 219
   * - seed 43, 2026-12-26 10:20
     - pass
     - none
     - 1273
     - 58
     - 3
     - 222

The windows of each run, by name (cN rM: column N from the left, row M from
the bottom), are in ``coverage.txt`` and ``coverage.json``. Each run's deck
left only markers of the 13 rules that stock blocks break too (41,131 in seed
0's windows, 41,676 in seed 1's, 42,919 in seed 2's), which sign-off does not
judge.

**How the seeds were chosen.** A run writes its windows' GDS before the deck
starts. From the start of ``signoff run`` to the deck's first window took 110
to 290 s (median 160 s, over the 45 screened starts at ``-j 1``), against 1162
to 1726 s for a whole drc check, so screening was cheap: while one run used
cores 0-2, core 3 started seeds 2 to 46 one after another, each with a folder
of its own, stopped each when its deck started, and read its windows with ``drc_windows.py --cut-only``. The seed run
next was the screened one that added the most windows not yet checked nor in
the run going. A stopped run checks nothing and counts for nothing:
``drc_windows.py`` without ``--cut-only`` refuses such a folder
(``screen/seed-2``: "unreadable report report.json ... a run that was stopped
or never finished checks nothing", exit 2). Of the 45 seeds screened, 9 ran;
the others were stopped at the cut and are counted nowhere.

**The windows never checked.** The deck's draw favours windows with more
signal wires, and the data show it. Counting the points of routed signal wires
in the released DEF (``drc_windows.py --def``), the median window that was
checked holds 9,916 and the median window never checked 86 (the die's median
is 8,601). Of the 66 windows never checked, 64 have half or more of their area
under a macro (by the macros' places in the DEF and their LEF sizes); the die
has 74 such windows, and only 10 of them were checked in the eleven runs. Over
the 47 seeds whose windows are known (0 to 46, run or screened), a window under
a macro was drawn about once in a hundred seeds (1.0% of the chances), any
other window in 27%, and 48 of the 74 macro windows were never drawn at all.
They lie over the three fakeram_256x128 (columns 0-1, rows 2-9 and 17-24;
columns 6-7, rows 16-25), the fakeram7_128x64 (column 7, rows 14-16, and column
6, row 16), the fakeram7_64x256 (columns 4-7, rows 25-29) and the register file
(column 0, row 31). The die's margin alone is not the cause: of the 84 windows
on its edge, 32 were never checked, and all but two of those are over a macro.
Those two, c0r30 (39% under the register file, 4,330 wire points) and c7r1 (no
macro, 5,067 wire points), are wired windows that the draws missed: each was in
the draw of screened seeds that did not run (c0r30 in seeds 15, 19, 24, 31 and
42, c7r1 in seeds 7, 18, 35 and 39), and were not run.

.. code-block:: text

   never checked (x and y in um; make drc-windows on the eleven runs, 2026-12-26 10:37)
   c0r2..c0r9    x  0.000 ..  9.214  y  19.515 ..  97.575   (fakeram_256x128 u_framer)
   c1r2..c1r9    x  9.214 .. 18.428  y  19.515 ..  97.575   (same)
   c0r17, c0r19..c0r22, c0r24
                 x  0.000 ..  9.214  y 165.877 .. 243.938   (fakeram_256x128 u_ring 0)
   c1r17..c1r22, c1r24
                 x  9.214 .. 18.428  y 165.877 .. 243.938   (same)
   c0r30         x  0.000 ..  9.214  y 292.725 .. 302.483
   c0r31         x  0.000 ..  9.214  y 302.483 .. 312.240   (register file)
   c4r27, c4r29  x 36.855 .. 46.069  y 263.452 .. 273.210, 282.968 .. 292.725   (fakeram7_64x256)
   c5r26..c5r28  x 46.069 .. 55.283  y 253.695 .. 282.968   (same)
   c6r16..c6r29  x 55.283 .. 64.496  y 156.120 .. 292.725   (fakeram_256x128 u_ring 1, fakeram7_64x256)
   c7r1          x 64.496 .. 73.710  y   9.758 ..  19.515
   c7r14..c7r18, c7r20..c7r29
                 x 64.496 .. 73.710  y 136.605 .. 292.725   (fakeram7_128x64, u_ring 1, fakeram7_64x256)

**What was not done.** Not every window was checked: 66 of 288 were not,
nearly all over the macros. ``signoff`` has no way to name the windows it
checks, and in the last runs each seed added 3 to 8 windows; at that rate the
remaining macro windows, each drawn about once in a hundred seeds or less,
need far more runs than were made. No window was checked outside
``signoff`` (for instance by running the deck by hand on a cut of our own), so
these 66 windows, and the two wired windows c0r30 and c7r1 among them, remain
unchecked for release 1.0. No run was repeated; the seed-0 figures are those
of the release sign-off's own folder, read and not rerun. Nothing of the
release clone's tracked files or its ``build/flow`` changed (its ``git status``
was the same before and after: ``runs/signoff.csv`` modified, as found).

The 1.25 GHz grade
------------------

On the grade's released GDS (sign-off 10's recovered database, route 06),
sign-off 10 checked seed 0, and seeds 1 to 4 ran after it, each with
``-j 3`` (seed 1) or ``-j 4`` (seeds 2 to 4, side by side). Every run passed
with no rule beyond the stock ones:

.. list-table::
   :header-rows: 1

   * - run
     - drc
     - time (s)
     - windows checked
     - new
     - covered
   * - seed 0, 2026-12-26 09:54 (sign-off 10)
     - pass
     - 2033 (in the whole run)
     - 58
     - 58
     - 58
   * - seed 1, 2026-12-26 10:44
     - pass
     - 1158
     - 58
     - 39
     - 97
   * - seed 2, 2026-12-26 11:21
     - pass
     - 1074
     - 58
     - 29
     - 126
   * - seed 3, 2026-12-26 11:21
     - pass
     - 1053
     - 58
     - 23
     - 149
   * - seed 4, 2026-12-26 11:22
     - pass
     - 1086
     - 58
     - 21
     - 170

These seeds were taken in order, without screening. Together the five runs
checked 170 of the 288 windows, and 118 were not checked. The median window
checked holds 10,542 points of signal wire in the grade's DEF and the median
window never checked 326: most of the unchecked windows lie over the macros,
as on 1.0 (columns 0-1 and 6-7 of the round-key and template memories, the key
memory's columns 4-7 in rows 25-29), and the rest are wired windows that five
draws did not reach, such as c1r12 to c1r14 in the GHASH region of band D1.
