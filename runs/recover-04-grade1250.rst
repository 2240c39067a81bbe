Recover 04: leakage recovery of route 06
========================================

The recovery stage ran unchanged on the closed database of route 06, inside
the clean checkout's ``make signoff GRADE=1250`` of sign-off 10, with the
margins of Recover 03 (5 ps of setup, 10 ps of hold, 5% of every slew and
capacitance limit).

.. code-block:: text

   swaps: 6934
     SL to L: 1470
     SL to R: 1399
     L to R: 4065
   cell leakage at TT by the list: 57.478 uW closed, 18.429 uW recovered
   recovered, func mode: worst setup 5.0 ps, worst hold 10.9 ps
   recovered, shift mode: worst setup 5249.5 ps, worst hold 10.9 ps
   layout against the closed database: 0 cells moved, 0 added, 0 removed, 0 with another outline or other pins,
   0 nets with other connections or wires
   DEF and extraction against the closed ones, flavours masked: no difference

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - SLVT / LVT / RVT cells
     - 3,059 / 5,842 / 63,051
     - 190 / 3,247 / 68,515
   * - shares
     - 4.25% / 8.12% / 87.63%
     - 0.26% / 4.51% / 95.22%
   * - logic cell leakage at TT (uW)
     - 57.48
     - 18.43
   * - worst setup, func, the stage's timer (ps)
     - +21.7
     - +5.0
   * - worst hold, both modes (ps)
     - +10.9
     - +10.9

The stage's own classes:

.. list-table::
   :header-rows: 1

   * - path class
     - LVT and SLVT logic cells kept
     - worst slack, closed / recovered (ps)
   * - round units, S-box and MixColumns
     - 660 of 1,715
     - 37.4 / 5.0
   * - state loop between the round units
     - 459 of 855
     - 37.4 / 5.0
   * - H into the GHASH multiplier
     - 17 of 54
     - 88.6 / 10.5
   * - round-key read and its wire
     - none of 0
     - 262.6 / 262.6

As in Recover 03, the move back to RVT reopens the S-box and state-loop paths
of the round units down to the setup floor, and takes the H fanout into GHASH
and the packet-number loop close to it (route 06 gives the risk classes on
the placed, closed and recovered layouts). Route 06's closed database needed
fewer fast cells than route 05's (3,059 SLVT against 3,921), so it leaked
less before recovery (57.5 against 72.5 uW) and about the same after (18.4
against 19.3 uW).
