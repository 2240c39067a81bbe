Place 08: band A at 42% (rejected)
==================================

Place 05's crowding lay mostly at the top of the strip (place 07). This run
sized band A at 42% instead of 54%, which raised it from 25.1 to 31.3 um and
took the area from bands B, D1 and D2.

.. code-block:: text

   clock core_clk worst_setup_ps -519.0
     -519.0 ps  u_framer to u_regs  (SCI table read data into the register decode)
   tns_ps -5526.9
   failing_endpoints 66
     u_framer to u_regs             21 endpoints, worst  -519.0 ps
     u_ghash to u_ghash             30 endpoints, worst  -138.7 ps

Overflowing gcell edges of the trial global route, by y (um):

.. list-table::
   :header-rows: 1

   * - y
     - place 05
     - place 08
   * - 220 to 240
     - 1,157
     - 684
   * - 300 to 320
     - 2,556
     - 3,246
   * - 320 to 340
     - 1,114
     - 43

.. list-table::
   :header-rows: 1

   * - figure
     - place 05
     - place 08
   * - worst core_clk setup (ps)
     - -218.4
     - -519.0
   * - TNS (ps)
     - -6,487.6
     - -5,526.9
   * - failing endpoints
     - 121
     - 66
   * - trial global route overflow (tracks)
     - 14,463
     - 11,387
   * - share of the die above 100%
     - 18.5%
     - 17.2%
   * - band B utilization
     - 60.3%
     - 63.0%

Band A cleared, and the crowding moved into the top of band B, which now held
the context unit at 63%. The total overflow fell by a fifth, but the share of
the die above capacity hardly moved and the worst path grew. The crowding
follows the vertical buses near the top of the strip rather than the density
of one band, so the bands went back to 54% each. The buses that cross the
boundary of bands A and B in one direction or the other add up to about 1,500
bits: the 256-bit key word twice (registers to context, context to expander)
and once more from the expander to the key memory, the template access (128
bits each way), the SCI access (64 each way), the packet-number access (64
each way), the stream table read (96) and write (64), and the round-key writes
(128). The strip has about 4,400 vertical tracks on M3, M5 and M7 across its
width, less the straps. Narrower register buses, staged beside the unit that
they serve, would take most of them out of the strip.
