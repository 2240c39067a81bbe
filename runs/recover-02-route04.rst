Recover 02: leakage recovery on the closed block of route 04
=============================================================

The stage (``make recover``) ran on the closed database of route 04, which
sign-off 04 judged, with a setup margin of 5 ps (run record Correlation 01)
and the hold margin of 10 ps. It timed every swap on sign-off's extraction of
the closed DEF, since a swap changes no wire.

Before recovery
---------------

``scripts/vt_mix.py`` on the closed DEF:

.. code-block:: text

   vt_mix: closed database, route 04
     logic cells 70256 (taps, fill and decap left out: 69250)
     flavour   cells   share   area (um2)   leakage at TT (uW)
     SLVT       2269    3.23 %       179.32      30.145
     LVT        3807    5.42 %       347.44       4.679
     RVT       64180   91.35 %     10325.91      11.263
     leakage at TT: cells 46.087 uW, macros 773.400 uW (estimate, typical view only)
     leakage of the logic cells at SS: 381.146 uW

The macros' figure comes from their typical Liberty alone and is an estimate.
The SLVT cells are 3% of the logic and two thirds of its leakage at TT. At SS
the logic leaks 8.3 times as much as at TT.

The swaps
---------

.. code-block:: text

   swaps: 5202
     SL to L: 853
     SL to R: 1345
     L to R: 3004
   cell leakage at TT by the list: 46.087 uW closed, 14.477 uW recovered
   recovered, func mode: worst setup 5.0 ps, worst hold 10.1 ps
   recovered, shift mode: worst setup 5343.8 ps, worst hold 10.1 ps
   layout against the closed database: 0 cells moved, 0 added, 0 removed, 0 with another outline or other pins,
   0 nets with other connections or wires
   DEF and extraction against the closed ones, flavours masked: no difference

Every swap kept its footprint, so no cell moved and no wire changed. Only the
GDS was merged again. Shift mode took none of the swaps back.

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - SLVT / LVT / RVT cells
     - 2,269 / 3,807 / 64,180
     - 71 / 1,656 / 68,529
   * - shares
     - 3.23% / 5.42% / 91.35%
     - 0.10% / 2.36% / 97.54%
   * - logic cell leakage at TT (uW)
     - 46.09
     - 14.48
   * - logic cell leakage at SS (uW)
     - 381.1
     - 184.8
   * - worst setup, func, the stage's timer (ps)
     - +31.6
     - +5.0
   * - worst hold, both modes (ps)
     - +10.4
     - +10.1

Paths that a move back to RVT reopens
-------------------------------------

.. list-table::
   :header-rows: 1

   * - path class
     - LVT and SLVT logic cells kept
     - worst slack, closed / recovered (ps)
   * - round units, S-box and MixColumns
     - 378 of 1,271
     - 46.3 / 5.0
   * - state loop between the round units
     - 237 of 587
     - 54.2 / 5.0
   * - H into the GHASH multiplier
     - 10 of 32
     - 89.8 / 11.3
   * - round-key read and its wire
     - none of 0
     - 298.6 / 298.6

The round units and the state loop between them end at the setup floor, so
they hold most of what is left. With every other logic cell at RVT, the
fast cells that remain leak 2.6 uW of the 14.5 uW, so neither the ECO's
margin nor the clock tree's insertion was worth revisiting for leakage.
The recovered database is judged by sign-off 05.
