Sign-off 05: make signoff on a clean checkout of 44a44e9
=========================================================

A clean clone of commit 44a44e9 ran ``make signoff FLOW_THREADS=8
SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``. Synthesis and the flow to the closed
database took 9 minutes, and the closed DEF was byte for byte that of route 04.
Recovery then made 5,202 swaps (run record Recover 02 gives the same list on
route 04), and the whole sign-off of the recovered database took 30 minutes:

.. code-block:: text

   PASS  frozen       24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_first_beat_cycles=40 bench_throughput_gbps=30.48 synth_cells=55630 die_area_um2=25892
   setup_slack_ns=0.005125 hold_slack_ns=0.01008 power_mw=64.675
   SIGNOFF PASS kasai_msg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals, as sign-off read them:

.. code-block:: text

   goals bench_throughput_gbps 30.48 (at least 25)
   goals bench_max_first_beat_cycles 40 (at most 40)
   goals die_area_um2 25892 (at most 25893)
   goals leakage_power_mw 0.78493 (at most 0.80914)

.. list-table::
   :header-rows: 1

   * - figure
     - closed, sign-off 04
     - recovered, sign-off 05
   * - setup, func, SS / TT / FF (ps)
     - +31.6 / +175.2 / +246.7
     - +5.1 / +160.0 / +241.3
   * - setup, shift, SS / TT / FF (ns)
     - +5.39 / +5.57 / +5.63
     - +5.34 / +5.54 / +5.63
   * - hold, func, SS / TT / FF (ps)
     - +35.7 / +19.0 / +10.4
     - +35.7 / +19.0 / +10.1
   * - hold, shift, SS / TT / FF (ps)
     - +33.3 / +18.5 / +10.4
     - +33.3 / +18.5 / +10.1
   * - TNS, every mode and corner
     - 0
     - 0
   * - worst slew at SS (ns, limit 0.32)
     - 0.2914
     - 0.3196 (``rebuffer825/A``)
   * - worst capacitance (fF, limit 23.04)
     - 5.41
     - 5.41
   * - IR drop, VDD / VSS
     - 1.25% / 1.13%
     - 1.25% / 1.13%
   * - power at the workload (mW)
     - 64.79
     - 64.67
   * - leakage power (mW)
     - 0.809
     - 0.785
   * - frozen layout
     - not judged
     - 5,202 cells resized, none moved, added or removed, no net rerouted

The recovery spent the slew that its swaps weakened up to the limit itself:
the worst pin read 0.3196 ns against 0.32 ns, 0.4 ps from failing, on the
scan enable tree. The stage had checked only that no pin went over the limit.
It now keeps every slew 5% under the limit, as the ECO stage does, and the
next run is sign-off 06.

The project's own scripts passed on the same build: the clock report (core
clock port registers within 9.9 ps of their mean at SS), the Vt mix (SLVT
0.10%, LVT 2.36%, RVT 97.54%), the scan shift through all eight chains and
the reset check of the routed netlist.
