Recover 03: leakage recovery of the 1.25 GHz grade
==================================================

The stage (``make recover GRADE=1250``) ran unchanged from release 1.0 on the
closed database of route 05's second pass, which sign-off 08 judged. It keeps
5 ps of setup and 10 ps of hold on sign-off's extraction, and 5% of every slew
and capacitance limit (run record Correlation 02 found these margins still
cover the timer at 800 ps). The same stage at 4 and at 8 threads wrote the
same recovered DEF byte for byte, the second time inside the clean checkout's
``make signoff`` of sign-off 09.

Before recovery
---------------

.. code-block:: text

   vt_mix: closed database
     logic cells 71806 (taps, fill and decap left out: 70503)
     flavour   cells   share   area (um2)   leakage at TT (uW)
     SLVT       3921    5.46 %       335.46      53.101
     LVT        6362    8.86 %       709.24       8.778
     RVT       61523   85.68 %      9900.21      10.641
     leakage at TT: cells 72.519 uW, macros 773.400 uW (estimate, typical view only)
     leakage of the logic cells at SS: 551.485 uW

The grade's closed database holds 1.7 times the SLVT cells of 1.0's (3,921
against 2,269), which the repairs after the tree and in the ECO chose to meet
800 ps. Those 5.5% of the logic leak 73% of its TT leakage.

The swaps
---------

.. code-block:: text

   swaps: 8027
     SL to L: 1701
     SL to R: 2016
     L to R: 4310
   cell leakage at TT by the list: 72.519 uW closed, 19.270 uW recovered
   recovered, func mode: worst setup 5.0 ps, worst hold 10.4 ps
   recovered, shift mode: worst setup 5315.3 ps, worst hold 10.4 ps
   layout against the closed database: 0 cells moved, 0 added, 0 removed, 0 with another outline or other pins,
   0 nets with other connections or wires
   DEF and extraction against the closed ones, flavours masked: no difference

Flops, clock gates and clock buffers keep their flavour (169 LVT and SLVT
cells held). Shift mode took none of the swaps back. The stage's timer read 60 pins of
the closed database above 95% of a slew or capacitance limit (sign-off 08
found none over the limit itself), and no swap made one of them worse or
added another.

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - SLVT / LVT / RVT cells
     - 3,921 / 6,362 / 61,523
     - 204 / 3,753 / 67,849
   * - shares
     - 5.46% / 8.86% / 85.68%
     - 0.28% / 5.23% / 94.49%
   * - logic cell leakage at TT (uW)
     - 72.52
     - 19.27
   * - logic cell leakage at SS (uW)
     - 551.5
     - 223.3
   * - worst setup, func, the stage's timer (ps)
     - +14.6
     - +5.0
   * - worst hold, both modes (ps)
     - +10.4
     - +10.4

Classes that the move back to RVT reopens
-----------------------------------------

The stage's own classes (``recover_func.rpt``):

.. list-table::
   :header-rows: 1

   * - path class
     - LVT and SLVT logic cells kept
     - worst slack, closed / recovered (ps)
   * - round units, S-box and MixColumns
     - 748 of 1,995
     - 43.7 / 5.0
   * - state loop between the round units
     - 468 of 883
     - 48.3 / 5.0
   * - H into the GHASH multiplier
     - 46 of 98
     - 50.1 / 7.8
   * - round-key read and its wire
     - none of 0
     - 246.2 / 246.2

``make risk-report GRADE=1250 RISK_STAGE=final`` and ``RISK_STAGE=recovered``
time the specification's risk classes on the closed and recovered layouts,
with propagated clocks on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - class
     - placed (ps)
     - closed (ps)
     - recovered (ps)
   * - S-box depth
     - +52.7
     - +43.7
     - +5.0
   * - MixColumns depth
     - +133.3
     - +83.8
     - +78.5
   * - state loop between the units
     - +52.7
     - +48.3
     - +5.0
   * - round-key read and its wire
     - +272.6
     - +246.2
     - +246.2
   * - H into the GHASH multiplier
     - +143.2
     - +99.5
     - +5.4
   * - packet-number loop
     - +30.7
     - +19.0
     - +5.3
   * - input ports
     - +129.1
     - +12.2
     - +3.1
   * - output ports
     - +80.1
     - +53.8
     - +9.0

Recovery reopens the S-box and state-loop paths of the round units, the H
fanout into GHASH and the packet-number loop, each down to the 5 ps floor.
The port classes are read here against the mean clock arrival as a session
with two corners loaded takes it, up to 49 ps worse than sign-off reads them
(Correlation 02), so sign-off 09 reads the grade's worst setup elsewhere.
MixColumns and the round-key read keep their margin, because their cells
were already RVT on the closed database.
