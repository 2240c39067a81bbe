Place 05: band D split into the GHASH region and the frame builder
==================================================================

The plan puts the H memory at the top of band D with the GHASH unit as one
compact region below it, and the frame builder, its template memory and the
output slice further south. Place 04 had one region for all of band D, 155 um
tall. This run splits it: D1 holds the GHASH unit beside the H memory, sized
from its own area, and D2 holds the frame builder and the output slice. The
output pins now run along D2 only.

.. code-block:: text

   band D1: y  107.46 to  155.52 ( 48.06 um), cells  1649.9 um2, macros   361.2 um2
   band D2: y    0.00 to  107.46 (107.46 um), cells  3371.9 um2, macros  1404.5 um2

.. code-block:: text

   clock core_clk worst_setup_ps -218.4
     -218.4 ps  depth  7  u_injector to u_framer  u_injector.p1_frame[66]$_DFFE_PP_/QN -> u_framer.u_frame_fifo.g_entry[5].entry_q[66]$_DFF_P_/D
     -174.6 ps  depth 10  u_framer to u_regs      u_framer.u_sci_table.g_entry[14].entry_q[9]$_DFF_P_/QN -> u_regs.read_data[9]$_DFFE_PP_/D
   tns_ps -6487.6
   failing_endpoints 121
     u_core_reset to u_framer       29 endpoints, worst   -52.2 ps
     u_core_reset to u_injector      1 endpoints, worst   -51.8 ps
     u_framer to u_framer            1 endpoints, worst    -5.7 ps
     u_framer to u_regs             20 endpoints, worst  -174.6 ps
     u_ghash to u_ghash             21 endpoints, worst   -79.6 ps
     u_injector to u_context         1 endpoints, worst   -22.9 ps
     u_injector to u_framer         40 endpoints, worst  -218.4 ps
     u_injector to u_ring            8 endpoints, worst   -49.6 ps

A separate timing session on the saved global placement named the two other
groups. Every GHASH miss starts at one accumulator bit, ``u_ghash.operand[26]``,
which feeds about twenty other bits of the next operand. Every reset miss
starts at the single last stage of the core reset synchronizer,
``u_core_reset.third_stage``, which drives every reset flop of the core domain,
across the whole strip, in one cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - place 04, one region for band D
     - place 05, D1 and D2
   * - worst core_clk setup (ps)
     - -283.5
     - -218.4
   * - TNS (ps)
     - -13,093.4
     - -6,487.6
   * - failing endpoints
     - 198
     - 121
   * - worst GHASH internal path (ps)
     - -56.3
     - -79.6
   * - frame FIFO push from the injector (ps)
     - -148.8
     - -218.4
   * - register decode reading the SCI table (ps)
     - -283.5
     - -174.6
   * - global placement overflow
     - 0.0974
     - 0.0961

A later rerun with the committed functional constraints, which now carry the
input delays of the reset pins, gave the same figures to the picosecond.

The split stays, because it follows the plan and lowers the total, although
the GHASH and frame FIFO paths grew. One run of each arrangement was made, so
the difference in single paths is partly the placer's own spread. Each
remaining group is a one-cycle path across a band or a wide fanout, to be
registered in the RTL: the frame FIFO push (register it in the frame builder),
the SCI and template read data (register it before the decode), the accumulator
bit of the GHASH unit (duplicate or pipeline it), and the core reset (a reset
register per unit or band). The target of -43 ps at global placement is missed
by 175 ps. The context unit is still a stand-in. Hold, the clock tree, routing
and IR drop were not run. ``runs/kasai_msg_placed.png`` shows this placement.
