Sign-off 04: the closed block of route 04
=========================================

The fourth whole sign-off run read the layout of route 04: the netlist of
route 03 (frozen RTL, synthesis of 25a053e, 55,630 cells) and the ECO on
sign-off's extraction (sources of 0159810). It ran from a worktree of that
commit with the route 03 database copied in, before ``signoff/pending`` was
emptied. Every check of the design passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 1.2476 % (at most 2), drop/VSS 1.125 %
   PASS  drc          3 of 3 items passed
   PASS  goals        bench_throughput_gbps 30.48 (at least 25); bench_max_first_beat_cycles 40 (at most 40);
                      die_area_um2 25892 (at most 25893)
   FAIL  electrical   fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
                      fail pending/slew/shift/SS: nothing fails under the pending row ...: remove the row
   FAIL  record       fail cell_area_um2: 10853, recorded as 10411 (within 208)
                      fail setup_slack_ns: 0.031592, recorded as 0.077768 (within 0.0171)

The two electrical items fail only because the slews they held open now pass
(worst 0.2914 ns at a flop's scan enable, against 0.32 ns), and the rows were
then removed. The record check compares with ``runs/signoff.csv``, written by
sign-off 03. The hold buffers added 4% of cell area, and setup came down to
what the ECO left without an 80 ps margin. The file is written again by the
closing run.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 03
     - sign-off 04
   * - worst setup, func, SS / TT / FF (ps)
     - +77.8 / +213 / +271
     - +31.6 / +175.2 / +246.7
   * - worst setup, shift, SS (ns)
     - +5.4
     - +5.39
   * - worst hold, func and shift, FF (ps)
     - +8.3
     - +10.4
   * - worst hold, func, SS / TT (ps)
     - +22.9 / not noted
     - +35.7 / +19.0
   * - worst slew (ns, limit 0.32)
     - 0.3247, 11 pins over
     - 0.2914, none over
   * - worst capacitance (fF, limit 23.04)
     - no miss
     - 5.41
   * - IR drop, VDD / VSS
     - 1.25% / 1.13%
     - 1.25% / 1.13%
   * - power at the workload (mW)
     - 64.2
     - 64.8, of which 41.0 in the macros (estimate)
   * - leakage, cells and macros (mW)
     - not noted
     - 0.809
   * - cell area (um2)
     - 10,411
     - 10,853
   * - clock skew / port-register skew (ps)
     - not noted
     - 26.7 / 11.5

The project's own scripts passed on the same layout: the clock report
(port registers within 30 ps of their mean at SS, TT and FF in both modes),
the Vt mix (SLVT 3.2%, LVT 5.4%, RVT 91.4% of 70,256 cells; cell leakage
at TT 46.1 uW, macros 773 uW as an estimate), the scan shift through all eight
chains, and the reset check of the routed netlist. TNS is 0 in every mode and
corner.

``runs/kasai_msg_routed.png`` shows this closed layout with its signal layers
(``make routed-image``).
