Recover 05: leakage recovery of route 07
========================================

The recovery stage ran unchanged on the closed database of route 07, inside
the clean checkout's ``make signoff VARIANT=gated`` of sign-off 11, with the
margins of Recover 03 (5 ps of setup, 10 ps of hold, 5% of every slew and
capacitance limit). It gave the same DEF as the first run in the working
build (SHA-256 ``119ee5d3...0417`` both times).

.. code-block:: text

   swaps: 4066
     SL to L: 709
     SL to R: 772
     L to R: 2585
   cell leakage at TT by the list: 35.793 uW closed, 14.083 uW recovered
   recovered, func mode: worst setup 5.0 ps, worst hold 10.9 ps
   layout against the closed database: 0 cells moved, 0 added, 0 removed, 0 with another outline or other pins,
   0 nets with other connections or wires
   DEF and extraction against the closed ones, flavours masked: no difference

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - SLVT / LVT / RVT share of the 70,030 logic cells
     - 2.17% / 4.93% / 92.90%
     - 0.05% / 2.25% / 97.70%
   * - logic-cell leakage at TT (uW)
     - 35.8
     - 14.1
   * - leakage at TT by sign-off's power check (mW)
     - 0.800498 (Route 07)
     - 0.784602 (sign-off 11)
   * - worst setup / hold, func, by the stage's timer (ps)
     - +41.4 / +10.9
     - +5.0 / +10.9

The closed database needed fewer swaps than release 1.0's (5,198) and the
grade's (6,934), since it closed with fewer fast cells: release 1.0's closed
mix was 3.23% SLVT. Every risk class that holds swappable cells ends at its
floor of 5 ps (Route 07), and the memory gates' enables at +6.5 ps.

The stage holds slews to 95% of the Liberty limit (304 ps). The closed
database already had 55 pins over that, all under the limit itself, and
recovery added none. Sign-off reads no pin over a limit, and its frozen check
passed: 4,066 cells resized, none moved, added or removed, no net rerouted.
