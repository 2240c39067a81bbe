Sign-off 11: make signoff VARIANT=gated on a clean checkout of 0ab320f, first run of release 1.2
================================================================================================

Commit 0ab320f holds release 1.2's leakage goal, taken from sign-off's power
check on route 07's closed database (``-D database=final``, 0.800498 mW), and
nothing after it changes what ``make signoff`` builds. A clean clone of that
commit ran ``make signoff VARIANT=gated FLOW_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record``. It synthesized the variant (55,671 cells, netlist
SHA-256 ``8e9c04bd...7433e`` as in the working build), built the closed
database, whose DEF is byte for byte the one the goal came from (SHA-256
``2563b429...9fc5``), recovered its leakage (Recover 05) and ran the whole
sign-off on the recovered database, which wrote release 1.2's rows of
``runs/signoff.csv``. The target took 61 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 457 s
   PASS  slack        36 of 36 items passed, 472 s
   PASS  frozen       24 of 24 items passed, 517 s
   PASS  clocks       16 of 16 items passed, 1122 s
   PASS  power        4 of 4 items passed, 1337 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kasai_msg-gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   goals power_mw 48.656 (at most 55)
   goals leakage_power_mw 0.7846 (at most 0.8005)

Worst slack of each mode, corner and path group (``scripts/slack_table.py``).
TNS is 0 in every group.

.. code-block:: text

   mode   corner  path group  setup (ps)  hold (ps)
   func   SS      core_clk    +4.6        +40.9
   func   SS      fabric_clk  +546.5      +37.3
   func   SS      path delay  +560.2      none
   func   TT      core_clk    +163.5      +22.8
   func   TT      fabric_clk  +760.4      +19.8
   func   TT      path delay  +663.9      none
   func   FF      core_clk    +246.3      +10.9
   func   FF      fabric_clk  +875.5      +12.1
   func   FF      path delay  +719.3      none
   shift  SS      core_clk    +5570.5     +40.9
   shift  SS      fabric_clk  +5296.5     +31.7
   shift  SS      path delay  +9706.9     none
   shift  TT      core_clk    +5707.0     +22.8
   shift  TT      fabric_clk  +5510.4     +17.5
   shift  TT      path delay  +9810.5     none
   shift  FF      core_clk    +5773.0     +10.9
   shift  FF      fabric_clk  +5625.5     +11.7
   shift  FF      path delay  +9865.9     none

The worst setup path at SS is the frame builder's template read data into the
register decode (+4.6 ps), at the floor that recovery keeps; recovery's timer
had read +5.0 ps, within the 0.4 ps that Correlation 03 found.

.. list-table::
   :header-rows: 1

   * - figure
     - closed (route 07)
     - recovered (this run)
     - release 1.0 (sign-off 06)
   * - worst setup, func SS / TT / FF (ps)
     - +41.9 / +197.0 / +267.9
     - +4.6 / +163.5 / +246.3
     - +5.1 / +160.0 / +241.3
   * - worst hold, func SS / TT / FF (ps)
     - +37.3 / +19.8 / +10.9
     - +37.3 / +19.8 / +10.9
     - +35.7 / +19.0 / +10.1
   * - worst slew at SS (ns, limit 0.32)
     - not noted
     - 0.298
     - 0.2969
   * - worst capacitance at SS (fF, limit 23.04)
     - not noted
     - 3.87
     - 5.41
   * - IR drop, VDD / VSS
     - not run
     - 0.73% / 0.38%
     - 1.25% / 1.13%
   * - power at the workload (mW)
     - 48.746
     - 48.656
     - 64.675
   * - leakage power (mW)
     - 0.800
     - 0.785
     - 0.785
   * - sign-off's mean clock arrival, ``core_clk`` / ``fabric_clk``, SS (ps)
     - 431.8 / 84.5
     - 431.8 / 84.5
     - 434.2 / 78.2
   * - clock skew, port-register skew at SS (ps)
     - 22.0, 7.8
     - 22.0, 7.8
     - 26.7, 11.5
   * - cell area (um2)
     - 10,852
     - 10,852
     - 10,853

The IR drop fell with the power: the idle memories draw 3.14 mW each in
place of 6.28 mW, and the worst VDD drop moved from the packet-number memory
to the template read data register beside the template memory.

The project's own scripts then passed on the final database in the same
``make signoff VARIANT=gated``:

.. code-block:: text

   clock_report: PASS, 6 sessions, 0 over
   func/SS: core_clk insertion 452.8 to 475.4 ps, skew 22.6 ps, 13765 registers
   func/SS: core_clk port registers 425, mean 464.1 ps, 3.4 below and 4.3 above
   func/SS: core_clk port registers' mean -1.7 ps from the reference 465.9 ps
   func/SS: fabric_clk port registers' mean +6.8 ps from the reference 85.9 ps
   func/TT: core_clk port registers' mean -1.1 ps from the reference 336.6 ps
   func/TT: fabric_clk port registers' mean +5.0 ps from the reference 60.1 ps
   func/FF: core_clk port registers' mean -0.7 ps from the reference 263.2 ps
   func/FF: fabric_clk port registers' mean +4.2 ps from the reference 46.3 ps
   func/FF: memory u_ring.g_memory[1].u_sram.u_macro inputs, worst hold slack 16.7 ps over 138 pins
   vt_mix: PASS
   scan chain 0: length 1966, 256 bits checked, 0 wrong
   ...
   scan shift: PASS
   reset outputs: PASS

Clock arrival at the memory clock pins (own clock report, late arrival,
against the earliest and the latest ``core_clk`` register), and the worst
hold slack at each memory's inputs at FF:

.. list-table::
   :header-rows: 1

   * - memory clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - hold at FF (ps)
   * - ``u_context.u_pn_memory.u_macro/rclk``
     - 470.5 (+17.7 / -4.9)
     - 334.6 (+11.4 / -12.6)
     - 258.2 (+7.5 / -16.0)
     - +22.2 (78 inputs, both ports)
   * - ``u_context.u_pn_memory.u_macro/wclk``
     - 471.9 (+19.1 / -3.6)
     - 336.1 (+12.9 / -11.1)
     - 259.9 (+9.1 / -14.4)
     -
   * - ``u_framer.u_template.u_macro/clk``
     - 461.5 (+8.6 / -14.0)
     - 330.7 (+7.5 / -16.5)
     - 257.1 (+6.3 / -17.1)
     - +33.2
   * - ``u_injector.u_h_memory.u_macro/clk``
     - 454.5 (+1.7 / -20.9)
     - 329.7 (+6.5 / -17.5)
     - 258.9 (+8.2 / -15.3)
     - +25.1
   * - ``u_injector.u_key_memory.u_macro/clk``
     - 452.8 (+0.0 / -22.6)
     - 323.2 (+0.0 / -24.0)
     - 251.3 (+0.5 / -23.0)
     - +17.9
   * - ``u_ring.g_memory[0].u_sram.u_macro/clk``
     - 463.1 (+10.3 / -12.4)
     - 328.6 (+5.4 / -18.6)
     - 253.3 (+2.5 / -20.9)
     - +21.9
   * - ``u_ring.g_memory[1].u_sram.u_macro/clk``
     - 453.9 (+1.1 / -21.6)
     - 327.7 (+4.5 / -19.5)
     - 256.6 (+5.8 / -17.7)
     - +16.7

Every memory clock pin lies inside the span of the register tree at each
corner, with its gate: the tree builder balanced the gated branches with the
registers. The port registers' mean arrival stays within 10 ps of release
1.0's at every corner, so release 1.2 is a drop-in for 1.0 by the rule of the
order. The fabric clock's mean moved most, +6.8 ps at SS: the fabric tree of
114 registers came out 7 ps longer than 1.0's (91.2 to 92.0 ps at the tree,
against 83.7 to 84.6), with no change to its RTL or settings. A chip that
times the AHB-Lite ports against 1.0's arrival sees 1.2's fabric registers
that much later (integration notes).

The clock report's new checks were each seen failing once: with the memory
pins looked up by a Liberty property that the kit's memories lack, it stopped
on "0 memory clock pins in the report, 7 expected"; and given a reference mean
of 250.0 ps for ``core_clk`` at FF it failed with "core_clk port registers'
mean +12.5 ps from the reference, over 10.0 ps". The hold check at the memory
inputs was not seen failing, since no layout at hand misses hold there.

The power and the IR drop are estimates, since the SRAMs have typical Liberty
views only; the breakdown is run record Power 02.

The release run
---------------

The same build and commit then ran ``signoff run signoff/kasai_msg.toml
-D goals=gated -D suffix=-gated -D build=build/gated -D
design=build/gated/design.json -D core_period_ps=853.333 --release``. It took
35 minutes with 8 jobs:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasai_msg-gated: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beyond the ordinary run it judged the record check against the 15 figures that
the ordinary run had written. The leakage goal was the same in both runs,
since it was committed before the clean checkout. The mutant check kept the
one survivor of releases 1.0 and 1.1 (105, a constant in the plaintext
former's reset branch that no port shows) and set 23 drawn mutants aside by
rule, among them those that change only a memory's idle pins.
