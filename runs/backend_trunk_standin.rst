Clock trunk, routing and ECO on the stand-in netlist
====================================================

The back-end stages were brought up before the RTL was complete, on the
stand-in netlist of the layout work (50,051 cells, 16,583 registers, 76 clock
gates, the block's ports and its six macros). The outline was a scratch one of
84 by 400 um with the macros on the long edges, not the plan's, and the netlist
had no scan chains. The figures below therefore show that the stages work and
how the tree behaves. They are not figures of the design.

Clock tree
----------

The first tree named the two branch nets and every clock-gate output to the
tree builder as roots. Each root got a balanced tree of its own, but the roots
were not balanced against each other: the north branch reached its registers
after 197 to 201 ps and the south branch after 226 to 232 ps, and the gated
nets added 95 to 175 ps behind their gates. Hold repair after the tree then
inserted 6,048 buffers.

In the second tree the trunk and the two branch buffers are placed first and
marked dont_touch, and the builder is called without roots. It keeps the trunk
and builds one balanced tree below both branches, gated nets included. The
builder reported 429.4 to 446.4 ps of latency and 17.0 ps of skew for
``core_clk``, and hold repair inserted 2,172 buffers. That form is the one in
the flow.

Clock report on the routed and extracted layout, before the ECO (openroad on
the final DEF and SPEF, functional mode, ``clock_report.py``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion (ps)
     - skew (ps)
     - port registers
     - spread about the mean (ps)
   * - SS
     - 415.6 to 440.8
     - 25.2
     - 196
     - 2.8 below, 4.0 above
   * - FF
     - 230.7 to 248.9
     - 18.2
     - 196
     - 3.0 below, 2.6 above

The placement estimate after the tree had given 442.4 to 460.2 ps at SS with
196 port registers between 1.8 ps below and 2.3 ps above their mean. The
specification's window is 30 ps. The worst clock-pin slew was 65.5 ps at SS and 43.8 ps at FF, at leaf buffer and clock-gate inputs. The
functional SDC sets no clock-path slew limit, so the report applies none.

Routing and ECO
---------------

At global route the estimate gave +17.2 ps of setup slack and +11.2 ps of
hold slack, with no antenna violation. The router printed no overflow figure
and wrote no congestion report, so overflow was not read from a report.
Detailed routing ended with no marker in 20 s.

On the extracted routed block hold was 33 ps worse than at global route:

::

  eco: before
  worst slack max 46.64
  worst slack min -21.66

The ECO stage then repaired timing on the routed block. Setup repair removed
478 buffers and added 122, hold repair resized 60 cells and added 34 buffers,
and detailed routing of the changed nets ended with no marker:

::

  eco: after
  worst slack max 8.85
  worst slack min 11.39

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after ECO
   * - setup slack (ps)
     - +46.6
     - +8.9
   * - hold slack (ps)
     - -21.7
     - +11.4
   * - router markers
     - 0
     - 0

The hold loss between global route and extraction means that the hold margin
of the repair after the tree (10 ps) does not cover the change to extracted
wires, and the ECO is needed on every run until the margin is set from the
design's own runs. The extraction in the ECO used one set of rules for both
corners.

Vt mix of the final DEF before the ECO: SLVT 5.47%, LVT 8.56% and RVT 85.97%
of 56,500 logic cells, with 68.7 uW of cell leakage at TT. The macros add
773.4 uW by their own Liberty, an estimate from a typical view only.

Not run
-------

Sign-off was not run on this layout. The scan shift simulation could not run
on it, because this copy of the stand-in has no chains. It was run instead on
the placed netlist of the layout flow, where the stand-in has its eight chains
stitched: every chain shifted 256 or more bits with none wrong (chains 0 to 6
of 1,895 or 1,896 flops on ``core_clk``, chain 7 of 114 flops on
``fabric_clk``). That netlist is placed, not routed. The reset-output simulation ran and
failed, as it must on a stand-in whose registers have no reset. The hand-off
views were written at SS only.
