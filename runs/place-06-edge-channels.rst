Place 06: channels only along the pin edges (rejected)
======================================================

Place 05 left bands A and D1 at 62% utilization, because the channels of
1.08 um around every band region take area from the bands. This run kept
channels of 0.54 um only where a band meets an edge with pins, let the bands
abut, and put each cell without a unit prefix (tie cells mostly) into the band
of the first named cell that it drives.

.. code-block:: text

   bands: 56320 cells of the units and 1762 other cells under region guides, 59 left free
   clock core_clk worst_setup_ps -656.6
   tns_ps -585566.9
   failing_endpoints 2857
     u_cdc to u_context            518 endpoints, worst  -539.5 ps
     u_regs to u_context           750 endpoints, worst  -229.2 ps
     u_regs to u_framer            257 endpoints, worst  -573.6 ps
     u_ghash to u_framer           181 endpoints, worst  -437.0 ps

Band utilization fell to 47% to 58%, but global placement took 215 s instead
of 52 s, and paths between neighbouring bands that had met before failed by
hundreds of picoseconds. The cause was not found: the abutting regions and the
tie cells held in a band are both candidates, and the two changes were made
together. The change was taken back.

.. list-table::
   :header-rows: 1

   * - figure
     - place 05
     - place 06
   * - worst core_clk setup (ps)
     - -218.4
     - -656.6
   * - failing endpoints
     - 121
     - 2,857
   * - global placement time (s)
     - 52
     - 215
   * - share of the die above 100% in a trial global route
     - 18.5%
     - 13.6%
   * - trial global route overflow (tracks)
     - 14,463
     - 12,232
