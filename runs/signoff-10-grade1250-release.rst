Sign-off 10: make signoff GRADE=1250 on a clean checkout of 6297fee, release 1.1
================================================================================

A clean clone of commit 6297fee ran ``make signoff GRADE=1250 FLOW_THREADS=8
SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``. It synthesized the grade at 0.8 ns
(56,556 cells, the same netlist as the working build), built the closed
database of route 06 on release 1.0's bands and pins, recovered its leakage
(Recover 04) and ran the whole sign-off on the recovered database, which
wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 567 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  frozen       24 of 24 items passed, 605 s
   PASS  ir           2 of 2 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 2033 s
   PASS  mutants      2 of 2 items passed, 2260 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kasai_msg-1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals, as sign-off read them:

.. code-block:: text

   goals bench_throughput_gbps 30.36 (at least 25)
   goals bench_max_first_beat_cycles 40 (at most 40)
   goals die_area_um2 25892 (at most 25893)
   goals leakage_power_mw 0.78805 (at most 0.82718)

The leakage goal of this checkout was route 05's closed figure. A partial run
of sign-off on route 06's closed database in the same build (slack,
electrical, clocks and power, ``-D database=final``) measured 0.817126 mW,
and the goal was set to that figure (commit 2b26080) before the release run
below, which judged the recovered 0.78805 mW against it.

Worst slack of each mode, corner and path group (``scripts/slack_table.py``).
TNS is 0 in every group.

.. code-block:: text

   mode   corner  path group  setup (ps)  hold (ps)
   func   SS      core_clk    +4.9        +31.7
   func   SS      fabric_clk  +499.7      +35.5
   func   SS      path delay  +500.0      none
   func   TT      core_clk    +131.5      +19.6
   func   TT      fabric_clk  +733.8      +18.8
   func   TT      path delay  +606.0      none
   func   FF      core_clk    +198.0      +10.9
   func   FF      fabric_clk  +861.4      +12.1
   func   FF      path delay  +664.0      none
   shift  SS      core_clk    +5586.0     +31.7
   shift  SS      fabric_clk  +5249.7     +31.9
   shift  SS      path delay  +9700.0     none
   shift  TT      core_clk    +5711.5     +19.6
   shift  TT      fabric_clk  +5483.8     +17.7
   shift  TT      path delay  +9806.0     none
   shift  FF      core_clk    +5778.0     +10.9
   shift  FF      fabric_clk  +5611.4     +11.9
   shift  FF      path delay  +9864.0     none

The worst setup paths at SS are the frame builder's template read data into
the register decode (+4.9 ps) and the packet-number loop through the register
file (+5.0 ps), both at the floor that recovery keeps. Recovery's timer had
read +5.0 ps, 0.1 ps better than sign-off, within the 3 ps that Correlation
02 allows for.

.. list-table::
   :header-rows: 1

   * - figure
     - closed (route 06)
     - recovered (this run)
     - release 1.0 (sign-off 06)
   * - worst setup, func SS / TT / FF (ps)
     - +23.3 / +141.6 / +203.6
     - +4.9 / +131.5 / +198.0
     - +5.1 / +160.0 / +241.3
   * - worst hold, FF / TT / SS (ps)
     - +10.9 / +18.8 / +32.3
     - +10.9 / +17.7 / +31.7
     - +10.1 / +18.5 / +33.3
   * - worst slew at SS (ns, limit 0.32)
     - 0.2996
     - 0.2997
     - 0.2969
   * - worst capacitance against its limit at SS
     - 27.39 of 46.08 fF
     - 27.39 of 46.08 fF
     - 5.41 of 23.04 fF
   * - IR drop, VDD / VSS
     - not run
     - 1.30% / 1.18%
     - 1.25% / 1.13%
   * - power at the workload (mW)
     - 68.90
     - 68.72
     - 64.67
   * - leakage power (mW)
     - 0.817
     - 0.788
     - 0.785
   * - clock latency, skew, port-register skew at SS (ps)
     - 420.5, 18.8, 10.2
     - 420.5, 18.8, 10.2
     - 434.2, 26.7, 11.5
   * - cell area (um2)
     - 10,968
     - 10,968
     - 10,853

The project's own scripts then passed on the final database in the same
``make signoff GRADE=1250`` (70 minutes for the whole target):

.. code-block:: text

   clock_report: PASS, 6 sessions, 0 over
   func/SS: core_clk insertion 443.8 to 463.5 ps, skew 19.7 ps, 13765 registers
   func/SS: core_clk port registers 425, mean 452.0 ps, 8.1 below and 5.8 above
   func/FF: core_clk port registers 425, mean 256.0 ps, 5.7 below and 7.9 above
   vt_mix: recovered database
     SLVT        190    0.26 %        22.13       2.375
     LVT        3247    4.51 %       361.32       4.367
     RVT       68515   95.22 %     10584.25      11.687
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

The power and the IR drop are estimates, since the SRAMs have typical Liberty
views only. Each SRAM is taken at its Liberty power plus 3 mW (42.5 mW in the
six). The grade's power is that of the bench's workload at 0.8 ns.

The release run
---------------

The same build then ran ``signoff run signoff/kasai_msg.toml --release`` with
the grade's variables (``-D grade=1250 -D suffix=-1250 -D build=build/grade1250
-D design=build/grade1250/design.json -D core_period_ps=800``), on commit
c067b52, which differs from 6297fee in the grade's leakage goal and in run
records alone. It took 30 minutes with 8 jobs:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasai_msg-1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

   goals leakage_power_mw 0.78805 (at most 0.81713)

Beyond the ordinary run it judged the record check against the 15 figures
that the ordinary run had written, and the leakage goal of route 06's closed
database. Every other check judged the same items with the same results.

Release 1.0 unchanged
---------------------

With the flow files of 6297fee (the frozen bands, the frozen-pin option, the
scan output buffer option and the grade's settings), ``make final`` in the
default grade rebuilt release 1.0's closed DEF byte for byte as route 04
(SHA-256 ``84e820db...934eb1``, the DEF of the release build of 1ecdf7f). The
same held after the grade's first changes to the constraints and the flow
configuration (commits e6c4dfd and c63c49a). The default grade's synthesized
netlist kept its SHA-256 (``0aa743c1...5d5ff1``) throughout.
