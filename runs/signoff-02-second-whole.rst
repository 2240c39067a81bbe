Sign-off 02: second whole run, on the layout of route 02
========================================================

The second whole sign-off run read the block rebuilt from the frozen RTL
(synthesis of 25a053e, 55,630 cells) with the grid of route 02, in both modes
at SS, TT and FF, and wrote ``runs/signoff.csv``. Twenty-six checks passed,
among them the five that failed in sign-off 01 (structure, crossings, sdc,
gatesim, ir) and rtl, which now reads a layout of the current RTL. Two failed:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 2 pins over; worst rebuffer15477/A 0.3353 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.059368 ns (at least 0),
                      u_injector.hold_half$_SDFFE_PP0P_/QN to u_injector.u_h_memory.u_macro/wd_in[8];
                      8 of 28666 endpoints miss, by 0.217 ns in all
   PASS  ir           static, VDD over its 18 pin shapes on M9; VSS over its 21 pin shapes on M9

The failing path runs from the injector's H holding register in band B to the
write data of the H memory at the top of band D1, about 130 um south, through
the hold buffers that every fakeram input needs and two INVx1 repeaters with
slews of 0.17 to 0.27 ns. The ECO stage had read +11.0 ps on the same layout:
its own extraction is about 70 ps more optimistic on this path than
sign-off's. The finer grid of route 02 took a few more tracks on M6 and M7
and moved these repeaters.

Route 03 therefore repairs in the ECO to a setup margin of 80 ps and keeps
slews 30% inside their limits, on the routed database of route 02, with no
other change. See ``route-03-eco-margin.rst``.
