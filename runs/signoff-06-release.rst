Sign-off 06: make signoff on a clean checkout of 1ecdf7f, release 1.0
=====================================================================

A clean clone of commit 1ecdf7f ran ``make signoff FLOW_THREADS=8
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. The flow rebuilt the closed
database byte for byte as in route 04 and sign-off 05. Recovery, which now
keeps every slew 5% under the limit, made 5,198 swaps (four fewer than in
sign-off 05), and its DEF was byte for byte that of the trial run of the same
commit. The whole sign-off took 26 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kasai_msg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals, as sign-off read them:

.. code-block:: text

   goals bench_throughput_gbps 30.48 (at least 25)
   goals bench_max_first_beat_cycles 40 (at most 40)
   goals die_area_um2 25892 (at most 25893)
   goals leakage_power_mw 0.78494 (at most 0.80914)

Worst slack of each mode, corner and path group (``scripts/slack_table.py``
on this run's reports). TNS is 0 in every group, since no worst slack is
negative.

.. code-block:: text

   mode   corner  path group  setup (ps)  hold (ps)
   func   SS      core_clk    +5.1        +39.1
   func   SS      fabric_clk  +594.2      +35.7
   func   SS      path delay  +582.5      none
   func   TT      core_clk    +160.0      +22.2
   func   TT      fabric_clk  +790.6      +19.0
   func   TT      path delay  +677.2      none
   func   FF      core_clk    +241.3      +10.1
   func   FF      fabric_clk  +900.5      +12.0
   func   FF      path delay  +729.0      none
   shift  SS      core_clk    +5558.4     +39.1
   shift  SS      fabric_clk  +5344.2     +33.3
   shift  SS      path delay  +9729.1     none
   shift  TT      core_clk    +5693.6     +22.2
   shift  TT      fabric_clk  +5540.6     +18.5
   shift  TT      path delay  +9823.8     none
   shift  FF      core_clk    +5768.0     +10.1
   shift  FF      fabric_clk  +5633.4     +12.0
   shift  FF      path delay  +9875.7     none

The path delay group holds the crossings and the reset inputs, bounded by
their maximum delays.

.. list-table::
   :header-rows: 1

   * - figure
     - closed, sign-off 04
     - recovered, sign-off 05
     - recovered, sign-off 06
   * - worst setup, func SS (ps)
     - +31.6
     - +5.1
     - +5.1
   * - worst hold, FF (ps)
     - +10.4
     - +10.1
     - +10.1
   * - worst slew at SS (ns, limit 0.32)
     - 0.2914
     - 0.3196
     - 0.2969 (``rebuffer8664/Y``)
   * - worst capacitance (fF, limit 23.04)
     - 5.41
     - 5.41
     - 5.41
   * - IR drop, VDD / VSS
     - 1.25% / 1.13%
     - 1.25% / 1.13%
     - 1.25% / 1.13%
   * - power at the workload (mW)
     - 64.79
     - 64.67
     - 64.67
   * - leakage power (mW)
     - 0.809
     - 0.785
     - 0.785
   * - frozen layout: resized, moved, added, removed, nets rerouted
     - not judged
     - 5,202 / 0 / 0 / 0 / 0
     - 5,198 / 0 / 0 / 0 / 0
   * - clock skew, port-register skew at SS (ps)
     - 26.7 / 11.5
     - 26.7 / 11.5
     - 26.7 / 11.5

The mean ``core_clk`` arrival at the registers is 434.2, 313.7 and 245.0 ps
at SS, TT and FF, and that of ``fabric_clk`` 78.2, 55.1 and 42.5 ps.

The project's own scripts then passed on the final database in the same
``make signoff`` (exit 0, 54 minutes for the whole target):

.. code-block:: text

   clock_report: PASS, 6 sessions, 0 over
   func/SS: core_clk port registers 425, mean 465.9 ps, 9.7 below and 9.9 above
   func/FF: core_clk port registers 425, mean 263.2 ps, 7.9 below and 5.0 above
   vt_mix: recovered database
     SLVT         71    0.10 %         7.01       0.702
     LVT        1660    2.36 %       152.26       1.938
     RVT       68525   97.54 %     10693.39      11.843
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

The verdict of ``signoff run signoff/kasai_msg.toml --release`` on the same
build is SIGNOFF PASS, 30 checks passed and nothing open:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS kasai_msg: 30 passed; not applicable: antenna, rebuilt, levels, faults

It judged one check more than the ordinary run: the record check compared
the 15 figures that the ordinary run had written to ``runs/signoff.csv``
(the ordinary run, which wrote them, had left that check not applicable).
Every other check judged the same items with the same results.
