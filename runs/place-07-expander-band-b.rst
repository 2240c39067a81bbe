Place 07: the key expander in band B (rejected)
===============================================

A trial global route of place 05, a separate session on its placed DEF, found
the routing crowded where the plan puts the most wide buses:

.. code-block:: text

   Total          3088233       1837774           59.51%             5 / 10 / 14463

Of 5,169 overflowing gcell edges, 3,670 lie between y 300 and 340 um (top of
band B and band A) and 1,157 between y 220 and 240 um (the boundary of bands B
and C). M3, M5 and M7, the vertical layers, carry most of the overflow. The
expander takes a 256-bit key word from the context unit in band B and writes
the key memory in band B and the round-key memories in band C, so this run
moved it from band A into band B to take its buses out of band A.

.. list-table::
   :header-rows: 1

   * - figure
     - place 05, expander in band A
     - place 07, expander in band B
   * - worst core_clk setup (ps)
     - -218.4
     - -430.2
   * - TNS (ps)
     - -6,487.6
     - -31,641.7
   * - failing endpoints
     - 121
     - 226
   * - band A height (um)
     - 25.1
     - 18.1
   * - share of the die above 100% in a trial global route
     - 18.5%
     - 22.2%
   * - trial global route overflow (tracks)
     - 14,463
     - 15,082

The core reset, whose synchronizer stays in the shorter band A, and the
register read paths from the frame builder grew worse, and so did the
crowding. The expander stays in band A, as the plan has it. The crowding of
place 05 is still open: at this density the strip has too few vertical tracks
for the buses that run along it, and detailed routing has not been tried.
