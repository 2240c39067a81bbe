Route 02: power grid for static IR drop
========================================

The first whole sign-off run on the routed block of route 01 failed static IR
drop and no other layout check. Both rails were over the specification's 2%
of the 0.7 V supply:

.. code-block:: text

   VDD  Worstcase IR drop: 3.08e-02 V  Percentage drop  : 4.41 %
   VSS  Worstcase IR drop: 2.19e-02 V  Percentage drop  : 3.13 %
   worst instance u_context.u_pn_memory.u_macro (6.34, 311.47)

Cause
-----

The drop was local. Half of the cells lay within 3.5 mV of the supply, and
only three places went over 14 mV: the packet-number register file
(30.8 mV), the H memory (21.1 mV) and the rows next to the register file
(15.6 mV). The register file draws 6.4 mW in the power run, twice the 3 mW
of the other macros, on a footprint of 8.36 by 28 um, and its current enters
through eighteen M4 pins 96 nm wide. In the segment currents of the sign-off
report the path to it was plain:

.. code-block:: text

   M7 11.504,310.857 -> M7 11.504,312.580   3.55 mA
   M6  8.052,310.857 -> M6 11.504,310.857   2.47 mA
   M5  8.052,310.704 -> M6  8.052,310.857   1.79 mA

The M9 strap that feeds the corner lies right beside the macro, so the mesh
was not the limit. The whole current came down one M7 strap east of the macro,
which met M8 only every 21.6 um, then ran west along M6 to the two M5 straps
that crossed the macro at the core pitch of 5.4 um, and reached the M4 pins
through a few cuts. The H memory had the same path on the M7 strap at
x = 54.7 um.

Fix
---

The grid now has two changes, both in ``flow/pdn.tcl``:

* In the core grid, M7, M8 and M9 have a pitch of 10.8 um in place of 21.6 um,
  and M6 one of 2.7 um in place of 5.4 um. M8 and M9 carry no signals, and the
  block pins on M9 grow from 9 VDD and 12 VSS shapes to 18 and 21.
* The macro grid has its own straps over each macro and its halo: M5 at a
  pitch of 2.16 um, so that the register file has four VDD straps in place of
  two, and M7 at 5.4 um, which lands on every M6 strap over the macro and
  meets M8 there.

Each change was tried first by rebuilding the grid on the routed database of
route 01 and solving it with the same instance powers and layer resistances
as the sign-off run. That rebuild gave the same 30.8 mV as the sign-off run for
the old grid, so the comparison holds:

.. list-table::
   :header-rows: 1

   * - grid on the route 01 database
     - worst VDD drop (mV)
   * - old grid
     - 30.8
   * - M5 over the macros at 2.16 um, M6 at 2.7 um, M7 to M9 at 21.6 um
     - 19.3
   * - the same with M7 to M9 at 10.8 um
     - 14.3
   * - the same with M5 over the macros at 1.08 um
     - 12.9
   * - M5 over the macros at 2.16 um and M7 over the macros at 5.4 um (chosen)
     - 8.7 (VSS 7.9)
   * - both M5 at 1.08 um and M7 over the macros
     - 7.1

The M5 straps at 1.08 um would have covered the pin edge of every macro with
supply metal, for 1.6 mV more, so the denser M7 was taken alone. M6 in the
macro grid was tried too and left out, because the macro grid cuts the core
M6 and its own M6 then ended short of the M7 strap beside the macro.

The grid generator left 61 M4 supply pins without a via, against 218 before.
All of them lie under the M5 strap at x = 71.42 um, which covers the east
edge of the key memory only in part. The other straps over that macro connect.

Result
------

The flow ran from the floorplan to the final stage on the netlist of
route 01's second pass, on 4 threads, in about 10 minutes. Global routing
ended with no overflow, and detailed routing went from 6,900 markers to none.
The grid takes routing capacity from M6 and M7 only:

.. list-table::
   :header-rows: 1

   * - figure
     - route 01, second pass
     - route 02
   * - M6 capacity, usage in the last full route
     - 527,204, 19.6%
     - 433,646, 18.7%
   * - M7 capacity, usage in the last full route
     - 581,714, 39.0%
     - 526,622, 38.7%
   * - global route overflow (tracks)
     - 0
     - 0
   * - detailed routing markers at the end
     - 0
     - 0
   * - ECO, extracted setup and hold after (ps)
     - +11.9, +10.0
     - +24.2, +10.0

The sign-off groups grid, power, IR drop, routing and DRC were then run on
this layout (``--only grid,power,ir,routing,drc`` on 4 cores):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 98 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  routing      5 of 5 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1110 s
         note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 21 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1601 s
         note: the deck ran on 58 of the die's 288 windows; --seed draws others
         note: 41676 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - figure
     - route 01, second pass
     - route 02
   * - power at the workload (mW)
     - 64.3
     - 64.6
   * - worst VDD drop
     - 30.8 mV, 4.41%
     - 8.7 mV, 1.25%
   * - worst VSS drop
     - 21.9 mV, 3.13%
     - 7.9 mV, 1.12%
   * - worst H memory drop, VDD (mV)
     - 21.1
     - 4.8

The register file is still the worst place on both rails, with the H memory
next, and no standard cell lies more than 3.4 mV from its rail. The drop on the
routed layout is the same as that of the trial rebuild to 0.01 mV.

Not run or not judged
---------------------

Only the sign-off groups grid, power, IR drop, routing and DRC were run on
this layout, and the DRC deck saw 58 of the 288 windows of the die. Those
windows held more markers of the via rules of M6 to M8 than the first whole
run's (8,847 of V7.M8.AUX.2 against 4,966), all in rules that stock blocks
break too. Slack, electrical, clocks and the project's own scripts were not
run, so timing is known only from the flow's own extraction in the ECO. The
6.4 mW of the register file and the 3 mW of each other macro are estimates,
since the macros have no power view.
