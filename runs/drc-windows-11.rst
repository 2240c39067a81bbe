DRC windows 11: screened seeds for the wired windows
====================================================

Sign-off's ``drc`` check runs the deck on a draw of 58 of the die's 288
windows, and ``--seed N`` draws others (run record DRC windows 10). The draw
favours windows with more signal wire, so the windows over the macros are
seldom drawn and a few wired windows were missed as well. In this record the
seeds were chosen to reach the wired windows, that is the windows with half
or more of their area outside the macros' outlines. Each of the three
releases has 214 of them, and 74 windows mostly under a macro.

**Choosing seeds.** A run cuts the GDS of its windows before the deck starts,
110 to 290 s after its start at ``-j 1``. A screen starts the check on one
core, stops it when the deck starts on its first window, and places the
windows with ``drc_windows.py --cut-only``. It checks nothing and counts for
nothing. The screen gives exactly the run's draw: on release 1.0 the nine
seeds screened and run in DRC windows 10, and seeds 31 and 7 here, cut the
same windows in both. ``drc_windows.py`` now lays the macros' outlines (the
DEF's places and orientations of the LEF's CLASS BLOCK macros, ``--def`` with
``--lef``), gives each window's macro share and lists the wired windows never
checked. With ``--choose`` it reads the screens' JSON files and picks the
seed whose draw holds the most wired windows not yet checked, then the next,
until no screen adds one. Only picked seeds ran, each from its release's own
tree, pinned to one core and with a folder of its own outside the build::

   signoff run signoff/kasai_msg.toml --only drc --seed N -j 1 --out FOLDER

with the grade's ``-D`` settings for 1.1 and release 1.2's for 1.2. Every run
passed with no ``rule/NAME`` item, so every marker was of a rule that stock
blocks break too.

Release 1.0
-----------

On the released GDS (SHA-256 2a48632587fe...7fe7c), the screens of DRC
windows 10 held c0r30 in seeds 15, 19, 24, 31 and 42, and c7r1 in seeds 7,
18, 35 and 39, never both. Seeds 31 and 7 ran, because together they also
held two macro windows not yet checked (c1r8 and c6r29). Seed 31 ran at
``-j 2`` on two cores.

.. list-table:: Runs on release 1.0's GDS, with the eleven runs of DRC windows 10 before them (``make drc-windows`` on the thirteen folders)
   :header-rows: 1

   * - seed
     - drc
     - time (s)
     - windows
     - new
     - covered
     - markers (stock rules)
   * - 31, 2026-12-26 12:25
     - pass
     - 1649
     - 58
     - 3 (c0r30, c1r8, c6r29)
     - 225
     - 42,875 in 12 rules
   * - 7, 2026-12-26 13:31
     - pass
     - 3832
     - 58
     - 1 (c7r1)
     - 226
     - 41,334 in 13 rules

Every wired window of release 1.0 has now been checked (226 of 288 windows).
The 62 windows never checked are all mostly under a macro. They hold a median
of 72 points of signal wire against 9,877 for the windows checked.

Release 1.1
-----------

On the grade's released GDS (the build of sign-off 10), seeds 10 and 13 were
picked from the screens and ran, after sign-off's own seed 0 and seeds 1 to 4
of DRC windows 10. Both passed with no rule beyond the stock ones (3,872 s and
3,658 s on one core). Seed 25 was still running when this record was written.

.. code-block:: text

   covered: 199 of 288 windows; never checked: 89
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 19: c0r0 c0r25 c0r30 c1r1 c1r10 c1r14 c1r25 c1r31 c1r32 c2r4 c2r5 c3r25 c3r29 c3r30 c4r25 c5r9 c5r35 c7r1 c7r4
   windows mostly under a macro never checked: 70

The order's item for the grade, every wired window checked, is not met: 19
remain.

Release 1.2
-----------

On release 1.2's GDS (the working build of route 07 after recovery, whose DEF
is byte for byte that of sign-off 12 and whose GDS differs from the release
build's only in its write date), seeds 4 and 25 were picked and ran after
sign-off's own seed 0. Both passed with no rule beyond the stock ones (4,423 s
and 5,076 s on one core). Seeds 19 and 21 were still running when this
record was written.

.. code-block:: text

   covered: 137 of 288 windows; never checked: 151
   wired windows (half or more of the area outside the macros): 214 of 288; never checked: 78
   windows mostly under a macro never checked: 73

The order's item for release 1.2, every wired window checked, is not met: 78
remain, since each run on one core takes 70 to 85 minutes and the session
ended first. The coverage figures of both sections come from
``scripts/drc_windows.py`` on the finished runs' folders.
