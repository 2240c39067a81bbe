DRC windows 14: release 2.0
===========================

Release 2.0 (``VARIANT=compact``) has a die of 69.984 x 332.64 um, cut into
7 columns and 34 rows, or 238 windows of 9.998 x 9.784 um. Sign-off's
``drc`` check runs the deck on 48 of them, and ``--seed N`` draws others
(run record DRC windows 10). Of the 238 windows, 159 are wired windows, with
half or more of their area outside the macros' outlines, and 79 lie mostly
under a macro. As in DRC windows 11 to 13, seeds were screened, ``make
drc-windows`` with ``DRC_SCREENS`` picked the seeds whose draws hold the
wired windows not yet checked, and each picked seed ran on one core of its
own, at most two runs or screens at once::

   signoff run signoff/kasai_msg.toml -D goals=compact -D suffix=-compact
       -D build=build/compact -D design=DESIGN -D core_period_ps=853.333
       --only drc --seed N -j 1 --out FOLDER

from the work tree, with every output folder outside it. Every run that
finished passed with no ``rule/NAME`` item, so every marker was of a rule
that stock blocks break too.

.. list-table:: Windows checked on release 2.0's GDS (``make drc-windows`` on every finished run)
   :header-rows: 1

   * - GDS SHA-256
     - windows checked
     - wired windows never checked
     - windows mostly under a macro never checked
   * - ``690c6ae05431...aeb882``
     - 122 of 238
     - 42 of 159
     - 74 of 79

The GDS
-------

The runs read the work tree's recovered GDS of release 2.0
(``build/compact/flow/recovered/kasai_msg.gds``, SHA-256
``690c6ae05431...aeb882``, DEF ``bb2b6b03...32adb``). Its SHA-256 was taken
before and after every run and did not change. A clean checkout of f8ffca1
built the same GDS byte for byte, and its whole sign-off
(``kasai_msg-compact``) ended in SIGNOFF PASS. That run is seed 0. Its report
names ``build/compact/flow/recovered/kasai_msg.gds`` with the same SHA-256,
so ``drc_windows.py`` counts it on the work tree's GDS as it stands, without
``--same-layout``.

The work tree holds no ``build/compact/design.json``, which make writes for
the variant, and the first screens stopped at once::

   ERROR drc          0 of 1 items passed, 0 s
           error run: design: there is no file build/compact/design.json

The runs were to write nothing into the build, so the file was written
outside the tree by the Makefile's own recipe (the core period 853.333 ps,
the file ``rtl/macro_clock_gate.sv`` and the define ``KASAI_GATED_MACROS``)
and given by its absolute path as DESIGN. It is byte for byte the clean build's
``design.json``, and ``design.json`` and the Makefile are the same in the
work tree as in f8ffca1. The reports of the runs name the
GDS as before.

``make drc-windows`` took ``DRC_RUNS`` and ``DRC_WINDOWS_DIR`` outside the
build. Its default seed 0, the work tree's own ``kasai_msg-compact``
folder, is an earlier sign-off whose report holds a drc check that could not
run, and it was not given.

Screens and runs
----------------

Seeds 1, 2 and 3 were screened, each cut in 135 to 210 s and placed in 69 to
99 s on one core. From them the script picked seeds 2, 3 and 1, in that
order. Every run's windows were placed again after its cut and were the same
as its screen. Seed 2 started at 06:18 UTC and seed 3 at 06:33, each when
the load average first fell below 13. Seed 1 started at 07:29, once seed 2
had ended.

.. list-table:: Runs on release 2.0's GDS (``make drc-windows`` on the four folders, in the order they ran)
   :header-rows: 1

   * - seed
     - drc
     - time (s)
     - markers (stock rules)
     - new
     - covered
   * - 0, 2026-12-27 06:19 (the clean build's sign-off, ``-j 8``)
     - pass
     - 1697
     - 39,100 in 14
     - 48
     - 48
   * - 2, 07:21
     - pass
     - 3807
     - 39,589 in 14
     - 34
     - 82
   * - 3, 07:39
     - pass
     - 3942
     - 39,993 in 13
     - 22
     - 104
   * - 1, 08:22
     - pass
     - 3220
     - 40,739 in 14
     - 18
     - 122

.. code-block:: text

   covered: 122 of 238 windows; never checked: 116
   signal wire points per window (DEF): checked median 13611, never checked median 549; die median 11022, max 20152
   wired windows (half or more of the area outside the macros): 159 of 238; never checked: 42: c0r0 c0r10 c0r25 c0r31 c0r32 c1r0 c1r10 c1r11 c1r12 c1r13 c1r14 c1r31 c2r0 c2r4 c2r17 c2r19 c2r31 c3r6 c3r7 c3r9 c3r15 c3r19 c3r21 c3r30 c4r2 c4r4 c4r9 c4r13 c4r14 c4r15 c4r33 c5r2 c5r6 c5r8 c5r9 c5r10 c6r0 c6r2 c6r5 c6r6 c6r7 c6r8
   choose: seeds none; in no screen: c0r0 c0r10 c0r25 c0r31 c0r32 c1r0 c1r10 c1r11 c1r12 c1r13 c1r14 c1r31 c2r0 c2r4 c2r17 c2r19 c2r31 c3r6 c3r7 c3r9 c3r15 c3r19 c3r21 c3r30 c4r2 c4r4 c4r9 c4r13 c4r14 c4r15 c4r33 c5r2 c5r6 c5r8 c5r9 c5r10 c6r0 c6r2 c6r5 c6r6 c6r7 c6r8

Seed 1 added the 16 wired windows that its screen promised, and c0r23 and
c1r9 under macros. The 42 wired windows left are in none of the three
screens.

The windows under the macros
----------------------------

Each draw holds few windows mostly under a macro: seed 0 holds c3r24 and
c6r14, seed 2 holds c3r26, seed 3 holds c3r24 again, and seed 1 holds c0r23
and c1r9. Named by the macro with the largest share of each, the 79 windows
mostly under a macro are:

.. list-table::
   :header-rows: 1

   * - macro
     - windows
     - checked (seed)
     - never checked
   * - ``u_framer.u_template`` (fakeram_256x128)
     - 18
     - c1r9 (1)
     - c0r1..c0r9 c1r1..c1r8
   * - ``u_ring.g_memory[0].u_sram`` (fakeram_256x128)
     - 18
     - c0r23 (1)
     - c0r15..c0r22 c1r15..c1r23
   * - ``u_ring.g_memory[1].u_sram`` (fakeram_256x128)
     - 18
     - none
     - c5r15..c5r23 c6r15..c6r23
   * - ``u_injector.u_h_memory`` (fakeram7_128x64)
     - 4
     - c6r14 (0)
     - c5r13 c5r14 c6r13
   * - ``u_injector.u_key_memory`` (fakeram7_64x256)
     - 19
     - c3r24 (0), c3r26 (2)
     - c3r25 c3r27 c4r24..c4r28 c5r24..c5r28 c6r24..c6r28
   * - ``u_context.u_pn_memory`` (fakeregfile_64x64)
     - 2
     - none
     - c0r29 c0r30

The deck reads the macros as black boxes with their LEF pins, so these
windows hold little but the macros' pins and the wires over them.

What was not done
-----------------

* 42 of the 159 wired windows were never checked. They are in none of the
  three screens, so more seeds must be screened.
* 74 of the 79 windows mostly under a macro were never checked, and no seed
  was picked for them.
* Only three seeds were screened. Screens and runs started only while the
  load average was below 13, which it seldom was, and none started after
  07:40 UTC. Seed 3 ended at 07:39 and its core was not used again.
* No window was checked outside ``signoff``.
