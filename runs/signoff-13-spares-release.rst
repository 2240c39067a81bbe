Sign-off 13: make signoff VARIANT=spares on a clean checkout of 5faf55e, release 1.3
====================================================================================

Release 1.3 is commit 5faf55e, signed off from a clean clone with an empty
HOME: ``make signoff VARIANT=spares FLOW_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record``. The target synthesized the RTL, built route 08 with
its spares and the ECO reserve, recovered its leakage, ran the whole sign-off
of the recovered database as ``kasai_msg-spares`` and the project's own
scripts, and then built and signed off ECO 01 (run record Sign-off 14). The
whole target ended with exit 0 after 137 minutes, beside other runs on the
machine.

Two earlier clean checkouts were stopped: the first (0015b14) carried an ECO
stage that was changed after it started, and the second (b190ecd) rebuilt the
recovered DEF byte for byte but wrote the recovered GDS with its dates, which
ECO 01's start check would have refused. Commit 70536cf writes it without
dates; 5faf55e adds the equivalence job of the spares variant.

The leakage goal, 0.815117 mW, was taken from sign-off's power check on route
08's closed database (-D database=final, 0.8151162 mW) in the work build and
committed in f82dabb. A whole sign-off of the work build's recovered
database, whose DEF the clean checkouts rebuilt byte for byte, passed every
check but ``record`` before this run (runs/signoff.csv had no row for
``kasai_msg-spares`` yet); the figures below are the clean checkout's.

.. code-block:: text

   closed DEF     38d75ca813778985dffded4523816fcb5b6e186fbf797211af246227e62f77c1
   recovered DEF  3a6c365bd213180bc8542a2a4baba185d0318a2ca024e273afcbbb5cee793a33
   recovered GDS  c2109ccac3fa5ec544b90c7c1eb81434a3c2787fdf3df3425a9905cc14e7480e

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (sign-off 12)
     - release 1.3
   * - setup, func, SS / TT / FF (ps)
     - +4.6 / +163.5 / +246.3
     - +4.8 / +163.6 / +241.0
   * - hold, func, SS / TT / FF (ps)
     - +37.3 / +19.8 / +10.9
     - +34.2 / +19.4 / +11.4
   * - setup, shift, SS (ns)
     - +5.30
     - +5.39
   * - output ports, setup at SS (ps)
     - not recorded
     - +31.7
   * - worst slew, capacitance at SS
     - 0.298 ns, 3.87 fF
     - 0.304 ns, 10.5 fF (11.9 fF at FF)
   * - power at the workload (mW)
     - 48.656
     - 48.754, of which the spares 0.098
   * - leakage (mW)
     - 0.785
     - 0.787
   * - IR drop, VDD / VSS
     - 0.73% / 0.38%
     - 0.42% / 0.64%
   * - cell area (um2)
     - 10,852
     - 10,966
   * - frozen, recovered against closed
     - 4,066 resized
     - 6,246 resized, none moved, added or removed, no net rerouted
   * - equivalence (sign-off's equiv)
     - pass
     - 13,940 registers' next states proved, the spare flops included
   * - bench, coverage, mutants, gate simulation
     - pass
     - pass; control mutants 19 of 20, survivor 105 as before

The run ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kasai_msg-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   goals power_mw 48.754 (at most 55)
   goals leakage_power_mw 0.78681 (at most 0.815117)

``signoff run signoff/kasai_msg.toml -D goals=spares -D suffix=-spares -D
build=build/spares -D design=build/spares/design.json -D
core_period_ps=853.333 --release`` on the same build and commit, after the
ordinary run had written its figures to ``runs/signoff.csv``, took 46 minutes
beside the ECO stage:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasai_msg-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own scripts passed on the same database:

.. code-block:: text

   func/SS: core_clk insertion 449.4 to 467.6 ps, skew 18.2 ps, 13833 registers
   func/SS: core_clk port registers 425, mean 457.2 ps, 4.9 below and 5.7 above
   func/SS: core_clk port registers' mean -8.6 ps from the reference 465.9 ps
   func/SS: fabric_clk port registers' mean +4.1 ps from the reference 85.9 ps
   func/TT: core_clk port registers' mean -3.2 ps from the reference 336.6 ps
   func/FF: core_clk port registers' mean -0.6 ps from the reference 263.2 ps
   func/FF: memory u_injector.u_h_memory.u_macro inputs, worst hold slack 25.5 ps over 73 pins
   clock_report: PASS, 6 sessions, 0 over
   vt_mix: PASS
   scan chain 7: length 118, 2114 bits checked, 0 wrong
   scan shift: PASS, 8 chains
   reset outputs: PASS

The core port registers' mean arrival is 8.6 ps earlier than release 1.0's at
SS: the tree of route 08 came out 10 ps shorter at SS than route 07's (449 to
468 ps against 453 to 475 ps). It stays inside the 10 ps of a drop-in with
1.4 ps to spare.

In the same work build, ``make equivalence VARIANT=spares`` proved the
recovered netlist equal to the RTL (``Verdict: EQUIVALENT (exit 0)``, mode
reset, registers free, scan_en held at 0).

Power by unit (``make power-breakdown`` on this run's tables): the spares draw
0.098 mW, all of it the 72 spare flops' clock pins, and 0.13 uW of leakage.
