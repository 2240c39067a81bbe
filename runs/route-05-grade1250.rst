Route 05: the 1.25 GHz grade routed and closed
==============================================

The placed grade of Place 09 went through release 1.0's clock tree, routing,
ECO and final stages unchanged (``make final GRADE=1250``, 8 threads), since
every risk class had met 800 ps at placement. The first pass took 7 min 43 s
from placement to the merged GDS.

First pass
----------

The tree builder gave ``core_clk`` a latency of 429 to 449 ps with 20.8 ps
of skew, about 30 ps less than 1.0's. The repair after the tree resized
15,679 cells (11,826 of them to another flavour) and left +15.8 ps with 4,503
hold buffers. Global routing had no overflow, and detailed routing left no
marker. On sign-off's extraction the routed block read +27.2 ps of setup
before the ECO, and the ECO stage fixed the scan enable tree's slews and hold
with 1,374 and 1,213 buffers in the two modes, ending at +27.2 ps setup and
+11.8 ps hold.

Sign-off 07 judged that closed database in part (slack, electrical, clocks,
power, sdc). Slack passed in both modes and every corner (setup +32.4 ps at
SS, hold +11.8 ps at FF), and so did the clocks and the grade's target of
0.8 ns. Electrical failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 669 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]

Each of these chains has an even length, so the stitch had connected the port
straight to the last flop's QN, which also drives logic in the frame builder.
In release 1.0 the same ports had been reached through inverter pairs that
timing repair had added, which is why 1.0 passed the check. The stitch now
puts a BUFx2 before every scan output that no inverter drives
(``SCAN_OUTPUT_BUFFER``, set for the grade in ``flow/grade_1250.mk`` so that
release 1.0 is built as released).

Second pass
-----------

With the buffers, the flow ran again from the floorplan (9 min 16 s). Placement
read within 0.6 ps of the first pass (+30.7 ps after repair). The tree gave
428.6 to 449.4 ps with 20.8 ps of skew, and its repair left +15.6 ps with
3,871 hold buffers. Global routing had no overflow and detailed routing no
marker. Setup before the ECO was +12.1 ps, 15 ps below the first pass, with
the tail spread over the output slice, the stream table's AN registers and
GHASH. The ECO added 1,365 and 1,262 hold buffers and ended at +12.2 ps setup
and +10.4 ps hold on sign-off's extraction.

Sign-off 08, the whole run on this closed database (``-D database=final``),
passed 28 checks. It failed ``frozen``, because the configuration then held
the closed database frozen against itself (the frozen table now comes from an
include chosen by the database), and ``record``, since the grade had no row in
``runs/signoff.csv`` yet. Those two are the run's configuration, not the
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (sign-off 07, part)
     - second pass (sign-off 08)
   * - setup, func, SS / TT / FF (ps)
     - +32.4 / +147.4 / +204.7
     - +19.4 / +142.7 / +206.9
   * - setup, shift, SS (ns)
     - +5.39
     - +5.36
   * - hold, FF / TT / SS (ps)
     - +11.8 / +19.2 / +31.1
     - +10.4 / +19.8 / +27.8
   * - core_clk latency, skew (SS)
     - 421 ps, 25.9 ps
     - 441 ps, 27.5 ps
   * - port registers about their mean (SS)
     - 10.9 ps
     - 11.1 ps
   * - worst slew, capacitance (SS)
     - 0.3022 ns of 0.32, 5.13 fF of 23.04
     - 0.3033 ns of 0.32, 5.27 fF of 23.04
   * - port buffers
     - 3 scan outputs without one
     - pass
   * - power at the workload, leakage
     - 68.8 mW, 0.830 mW
     - 68.3 mW, 0.827 mW
   * - cell area
     - not judged
     - 10,945 um2
   * - IR drop, VDD / VSS
     - not run
     - 1.31% / 1.17% (estimate)
   * - DRC, LVS, routing
     - not run
     - pass (DRC on 58 of 288 windows, no marker beyond the stock rules)

The leakage of the second pass's closed database, 0.827179 mW, became the
grade's goal for recovery (``signoff/grade_1250.toml``). Nothing of the second
pass needed a further ECO. Its pins and one M8 strap, however, were not
release 1.0's (sign-off 09), so the grade was built once more on 1.0's frozen
bands and pins (route 06).
