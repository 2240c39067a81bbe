DRC windows 16: release 2.2
===========================

Release 2.2 is laid out anew on release 2.0's die of 69.984 x 332.64 um, so
every window's layout differs from 2.0's and none of 2.0's seeds counts for
it. The die is cut into 7 columns and 34 rows, or 238 windows of 9.998 x
9.784 um. Sign-off's ``drc`` check runs the deck on 48 of them, and ``--seed
N`` draws others (run record DRC windows 10). 159 windows are wired (half or
more of their area outside the macros' outlines), and 79 lie mostly under a
macro.

All runs were made on the work tree's GDS of sign-off 20 (SHA-256
``18a50a396781...d4d06c0453``), which the clean build of sign-off 21 wrote
again byte for byte. Each seed ran on one core, with a folder of its own
outside the tree::

   signoff run signoff/kasai_msg.toml -D goals=mended -D suffix=-mended
       -D build=build/mended -D design=build/mended/design.json
       -D core_period_ps=853.333 --only drc --seed N -j 1 --out FOLDER

Seeds 2, 3 and 1 ran first, in the order that 2.0's screens had picked. The
draw follows the GDS, so seeds 4 to 17 were then screened on 2.2's own GDS
(each stopped once its deck started, 90 to 110 s in, and read with
``drc_windows.py --cut-only``). ``make drc-windows`` with ``DRC_SCREENS``
picked seeds 9, 11, 10, 6, 5, 4 and 8 from screens 4 to 11, which ran side by
side, and then seed 13 from screens 12 to 17 for the one wired window left
(c0r10).

Every run passed with no ``rule/NAME`` item, so every marker was of a rule
that stock blocks break too.

.. list-table:: ``make drc-windows VARIANT=mended`` on the twelve folders, in the order they started (the report time is each run's end)
   :header-rows: 1

   * - seed, report (UTC)
     - drc
     - time (s)
     - markers (stock rules)
     - new
     - covered
   * - 0, 04:30 (sign-off 20, ``-j 12``)
     - pass
     - 1061
     - 40,548 in 14
     - 48
     - 48
   * - 2, 06:21
     - pass
     - 2464
     - 39,893 in 13
     - 34
     - 82
   * - 3, 06:21
     - pass
     - 2472
     - 40,620 in 14
     - 24
     - 106
   * - 1, 07:03
     - pass
     - 2161
     - 40,876 in 14
     - 18
     - 124
   * - 9, 07:24
     - pass
     - 2512
     - 42,485 in 14
     - 21
     - 145
   * - 11, 07:22
     - pass
     - 2407
     - 39,489 in 14
     - 6
     - 151
   * - 10, 07:21
     - pass
     - 2348
     - 39,331 in 14
     - 8
     - 159
   * - 6, 07:21
     - pass
     - 2339
     - 40,008 in 14
     - 4
     - 163
   * - 5, 07:21
     - pass
     - 2344
     - 41,054 in 14
     - 3
     - 166
   * - 4, 07:20
     - pass
     - 2307
     - 40,648 in 14
     - 5
     - 171
   * - 8, 07:21
     - pass
     - 2348
     - 40,241 in 14
     - 1
     - 172
   * - 13, 08:27
     - pass
     - 2295
     - 41,579 in 14
     - 3
     - 175

The table of record ends::

   covered: 175 of 238 windows; never checked: 63
   signal wire points per window (DEF): checked median 13200, never checked median 115; die median 11066, max 23591
   wired windows (half or more of the area outside the macros): 159 of 238; never checked: 0: none

Not checked
-----------

* 63 of the 79 windows mostly under a macro were never checked. They hold a
  median of 115 signal wire points, against 11,066 over the die, and no seed
  was chosen for them.
* The table counts seed 0 from sign-off 20's folder in the work tree. Sign-off
  21's own drc run on the same GDS was not added to it.
