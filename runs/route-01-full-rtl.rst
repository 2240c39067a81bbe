Route 01: the full RTL from placement to merged GDS
===================================================

This is the first layout of the complete RTL through every stage: repaired
placement, clock tree, global and detailed routing, the ECO, and the final
DEF, netlist, SPEF and merged GDS. It was made twice. The first pass, on the netlist of commit 87fe39c
(55,440 cells), found the faults below. The second pass, on the netlist of
commit c3bacf3 (55,715 cells, the RTL of c102be1), carries the fixes and is
the layout in ``build/flow/final``. Both netlists were synthesized by
``make synth`` at two round units, and the flow ran on 8 threads.

Placement after repair
----------------------

Placement now ends with setup repair on placed wires and a second report.
Judged at global placement alone, the first pass missed by 269.8 ps (the SCI
table written from the register decode), and the second by 139.4 ps. After
repair neither had a failing endpoint.

.. code-block:: text

   clock core_clk worst_setup_ps -139.4
     -139.4 ps  depth 11  u_ghash to u_ghash  u_ghash.accumulator[154]$_DFFE_PP_/QN -> u_ghash.operand[59]$_DFFE_PP_/D
   tns_ps -1531.8
   failing_endpoints 45

   clock core_clk worst_setup_ps 42.9
       42.9 ps  depth 15  u_ghash to u_ghash  u_ghash.operand[129]$_DFFE_PP_/QN -> u_ghash.operand[28]$_DFFE_PP_/D
   tns_ps 0.0
   failing_endpoints 0

The first block is the second pass at global placement
(``place_timing.txt``), the second the same placement after repair
(``place_timing_repaired.txt``).

Macro pins off the tracks
-------------------------

Global routing stopped at pin access on the first try:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_context.u_pn_memory.u_macro/rdata_out[0]
   (fakeregfile_64x64). 880 pins have none

The macros were placed exactly at the floorplan's slots, which are snapped to
rows, not to the M4 tracks of the macro pins. They are now placed with their
pins on the tracks, which moves each by at most 0.05 um. The placement check
still passes.

Global routing overflow
-----------------------

With the platform's capacity reserve of 25% on every layer, the first full
route ended with 36 tracks of overflow on 34 gcell edges after six extra
rounds, 22 of them on M3 and 10 on M5, while M6 carried 24% of its capacity
and M2 18%. The edges lay in two places: the centre of
band C beside the pins of the odd round-key memory (x 20 to 31 um, y 202 to
205 um, unit 0 S-box logic and its repair buffers) and the boundary of bands
A and B (x 46 to 59 um, y 323 to 327 um, stream table to register decode).
The reserve is meant for pin access and via landings, which crowd M2 and M3,
so it is now 25% on M2 and M3, 15% on M4 and M5 and 10% on M6 and M7. The
first full route then ended with no overflow. The incremental reroutes after
repair still left one track at the boundary of bands A and B, so the stage
now ends with a full route of the repaired netlist, and ``make`` starts
detailed routing only when the last congestion table of the stage shows no
overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - reserve 0.25 on M2 to M7
     - 0.25, 0.15, 0.10 with a full route at the end
   * - overflow of the first full route (tracks)
     - 36
     - 0
   * - overflow after repair (tracks)
     - 7
     - 0
   * - usage of M2 to M7 in the last full route
     - 35.2%
     - 32.6% (second pass)
   * - detailed routing markers at the end
     - not run
     - 0

Sign-off of the first pass
--------------------------

The sign-off groups slack, electrical, clocks, placement, routing, antenna,
grid and macros were run on the first pass's final DEF. While they ran, a
make call without the netlist variable rebuilt the flow in the same folder,
so that run was stopped and its figures may mix two layouts. Its slack group
gave these misses:

.. code-block:: text

   fail setup/func/SS: -0.027056 ns, u_framer.template_access_rdata[87]$_DFFE_PP_/QN
        to u_regs.read_data[23]$_DFFE_PP_/D; 1 of 28622 endpoints miss
   fail hold/shift/SS: -0.029933 ns, core_rst_n to u_core_reset.first_stage$_DFF_P_/D
   fail hold/shift/TT: -0.021936 ns, same path
   fail hold/shift/FF: -0.020968 ns, same path

The hold miss is the core reset pin in shift mode, where the constraints time
it against the clock. The shift-mode repair after the tree had mended it
(-33.1 to +10.0 ps), but the repairs at global route and in the ECO saw only
the functional constraints, which take the reset pins out of hold, and the
margin was lost again on the way. Which step lost it was not traced. The ECO now runs a second
session with the shift constraints alone, which repairs hold and reroutes the
touched nets.

The setup miss runs from the template read register in band D2 to the
register decode in band A, about 300 um through three inverters. The flow's
own extraction had read +12.1 ps on that layout. The technology LEF gives the
cut layers no resistance, so the extractor took every via as a short. Every
extraction of the flow (both ECO sessions and the final SPEF) now gives the
vias the platform's own estimates, 17.2 ohm on V1 to V3 down to 6.3 ohm on V8.
The second pass also took a new netlist, whose register decode changed in
19ae9bf and whose ring changed in c102be1, so the effect of the via
resistance on this path is not separated from the RTL change.

Second pass
-----------

``make synth`` and ``make final`` took 6 min 6 s together. Detailed routing
started at 6,269 markers and ended with none, and both ECO sessions ended
with none. The sign-off groups gave:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       19 of 19 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   figures: die_area_um2=25892 core_area_um2=24075 cell_area_um2=10421 wire_length_um=6.3551e+05
            period_ns=0.85333 setup_slack_ns=0.023351 hold_slack_ns=0.008834

The worst setup slack of both modes and all three corners is +23.4 ps and
the worst hold slack +8.8 ps. The run took 17 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - standard cells after synthesis
     - 55,440
     - 55,715
   * - worst core_clk setup at global placement (ps)
     - -269.8
     - -139.4
   * - worst core_clk setup after placement repair (ps)
     - +24.3 (before the macro fix), +42.0
     - +42.9
   * - shift hold after the tree, before and after its repair (ps)
     - -33.1, +10.0
     - -40.7, +10.0
   * - global route, setup and hold estimate (ps)
     - +10.1, +4.4
     - +12.2, +10.1
   * - ECO, extracted setup and hold before (ps)
     - +66.4, -33.8
     - +71.2, -22.0
   * - ECO, extracted setup and hold after (ps)
     - +12.1, +10.0
     - +11.9, +10.0
   * - shift ECO, hold before and after (ps)
     - not run
     - -28.0, +10.1
   * - sign-off setup, worst of both modes and corners (ps)
     - -27.1 (func, SS)
     - +23.4
   * - sign-off hold, worst of both modes and corners (ps)
     - -29.9 (shift, SS)
     - +8.8
   * - logic cells and area, taps and fill left out
     - not counted
     - 67,856, 10,421.5 um2

The project's own checks on the second pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the routed netlist (``make scan-shift``)
     - PASS, chains 0 to 6 of 1,965 or 1,966 flops on ``core_clk`` and chain 7 of 114 on ``fabric_clk``, no wrong bit
   * - control outputs after reset, four states (``make reset-outputs``)
     - PASS, 400 samples, none unknown
   * - Vt mix and leakage at TT (``make vt-mix``)
     - PASS, SLVT 2.27%, LVT 7.69%, RVT 90.04% of 67,856 cells, 33.0 uW of cell leakage
   * - clock report (``make clock-report``)
     - PASS, 6 sessions (both modes at SS, TT and FF), no clock-tree pin over a slew limit, since neither SDC sets one

The macros add 773.4 uW of leakage by their typical Liberty, an estimate.
The core clock tree reached its registers after 430.8 to 458.1 ps at SS
(27.2 ps of skew) and 238.4 to 256.4 ps at FF, and the 425 port registers of
``core_clk`` lay within 6.6 ps below and 7.7 ps above their mean at SS and
5.7 below and 9.6 above at FF, against the 30 ps of the specification.
That run printed the spread without judging it. ``make clock-report`` now
passes the 30 ps window to the report, which fails where a port register lies
outside it. With a 5 ps window on this layout (functional mode, FF) it failed
as it must:

.. code-block:: text

   clock_report: over: func/FF: core_clk port registers lie 9.6 ps from their mean, over 5.0 ps
   clock_report: FAIL, 1 sessions, 1 over

After a change to a comment of the global route stage, ``make final`` reran
global routing, detailed routing, both ECO sessions and the final stage in
3 min 48 s and wrote a DEF and netlist equal byte for byte to those judged
above, so the flow is repeatable on this machine.

Checks of the CI part
---------------------

On the second pass's placement, ``make check-placement`` passed (utilization,
macros, pin sides, routing layers and the eight chains of 1,962 to 1,966 and
114 flops), and ``make check-placement-selftest`` rejected all 24 bad inputs
and accepted the good layout. Floorplan and placement took 2 min 7 s in the
first pass. Two other checks of the CI target failed on this placement:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0.34] ns as written at SS)
         fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: ...

The early sign-off run (``make early``) judges the placed DEF, on which the
scan ports exist, and the functional constraints give them port delays that
the sign-off configuration did not list then. The synthesized netlist has no
scan ports, so the same run passed there. With the configuration of 9033e03,
which gives the scan ports their functional budgets, the early run passed on
this placement (lock, placement, exceptions, constrained and sdc, 21 of 21
sdc items, in 4 min 8 s). The equivalence job of the CI target
on the placed netlist ended with no answer after 928 s, which fails. The same job
gave the same verdict on a placement repaired by sizing and buffering alone
(925 s) and on the synthesized netlist itself (952 s), and each time 40 bits
of ``u_framer.u_former.payload_previous`` had no partner register in the
netlist. The miss therefore comes with the netlist of c3bacf3 and not from
the layout, whose placement repair stays as it is.

Not run or not judged
---------------------

The sign-off command's DRC, LVS, IR drop, equivalence and bench groups were
not run on this layout, and no whole sign-off run was made. The platform has
no metal fill rules, so the final stage places filler cells only and no metal
fill. The macros have no layout in the platform. The merged GDS holds an
empty cell for each of the four macro masters (``GDS_ALLOW_EMPTY = fake.*``),
so DRC and LVS inside the macros are not covered. The kit has no antenna
rules for the sign-off command, and the router's own antenna check found no
violation. Timing through the macros rests on typical views and is an
estimate. Equivalence of the routed netlist with the RTL was not run. The
hand-off views (``make views``) were written for this layout (LEF, and
Liberty at SS, TT and FF, in 28 s) but not read back or checked. The timing
model leaves out the path exceptions with ``-through`` or ``-to``, so it can
be tighter than the block.
