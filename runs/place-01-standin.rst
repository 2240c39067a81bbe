Place 01: first floorplan of the stand-in netlist
=================================================

The floorplan, macro placement and taps completed, and the power grid stopped.
The macro grid took a single halo value of 2.16 um for all four sides, while
the rows beside the macros had been cut with 2.16 um across and 1.08 um above
and below. The grid generator refused a halo that reached into the remaining
rows of the H memory.

The macro grid now takes the row halo as four values (2.16 um across, 1.08 um
above and below), so that the grid and the rows agree. The next run built the
grid and found every shape of VDD and VSS connected.

The outline that ``flow/floorplan.py`` derived for this netlist:

.. code-block:: text

   standard-cell area 8601.7 um2, with scan 9810.6 um2 (+1208.9)
   macro area 6364.8 um2 in 6 macros
   core = 6364.8 + 9810.6 / 0.54 -> 70.038 x 350.190 um (24526.6 um2)
   die 74.358 x 354.510 um, pin margin 2.16 um
   taps about 181.6 um2, utilization with taps 55.0%

.. list-table::
   :header-rows: 1

   * - macro grid halo
     - grid
     - supply check
   * - 2.16 um on every side
     - stopped on the H memory
     - not reached
   * - 2.16 um across, 1.08 um above and below
     - built
     - VDD and VSS connected

The supply check after the grid was seen to fail once on a bad input. In a
separate session on the saved floorplan, the M5 straps over the west macros
were deleted, and the check reported the odd round-key memory cut off from
VDD and stopped with an error.

The grid generator also left 218 M4 supply pins of the template memory without
a via where an M5 strap lies only partly over the macro's edge. The other
straps over that macro connect, so this stands, and it is not yet checked by
the IR-drop analysis.
