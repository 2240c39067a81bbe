Route 09: release 2.0, closed and recovered
==========================================

``make recover VARIANT=compact FLOW_THREADS=8`` on the fifth floorplan of
Place 11, in the work tree's ``build/compact``: the tree, global and detailed
routing, the ECO stage against sign-off's extraction, the final stage and
leakage recovery, with release 1.3's ECO reserve in the layout's constraints
and its recovery floors (60 ps at every ``u_regs`` end and at
``u_cdc.irq_core``).

.. list-table::
   :header-rows: 1

   * - figure
     - route 08 (release 1.3)
     - route 09 (release 2.0)
   * - die (um), area (um2)
     - 73.71 by 351.27, 25,892
     - 69.984 by 332.64, 23,279
   * - placement repair, worst setup (ps)
     - +43.6
     - +57.9
   * - ``core_clk`` tree at the tree stage, latency and skew (ps)
     - 426.4 to 437.1, 10.7
     - 438.9 to 451.4, 12.5
   * - global route overflow, tightest area
     - 0, 117% (band C), 2.8% of the die above 100%
     - 0, 113% (band B, (30.8, 265.6) um), 1.4% of the die above 100%
   * - detailed route violations
     - 0
     - 0
   * - ECO report, func setup / hold (ps, under the reserve)
     - +39.0 / +11.5
     - +25.2 / +10.0
   * - closed logic-cell leakage at TT (uW), SLVT / LVT / RVT
     - 54.7, 3.86 / 6.35 / 89.79%
     - 45.9, 3.24 / 5.34 / 91.42%
   * - recovered logic-cell leakage at TT (uW), SLVT / LVT / RVT
     - 16.6, 0.24 / 2.87 / 96.89%
     - 16.8, 0.30 / 2.99 / 96.71%
   * - swaps in recovery
     - 6,246
     - 4,922

The closed database leaks less than release 1.3's (45.9 against 54.7 uW at
TT); which paths closure sized less on this layout was not traced. Recovery
ends 0.2 uW above 1.3, and sign-off 15 reads 0.787 mW of leakage against the
goal's 0.815117 mW. Against the closed database, recovery moved, added or
removed no cell and changed no net's connections or wires (the recovery
report).

Risk classes
------------

Setup at SS by the project's risk report (``make risk-report VARIANT=compact
RISK_STAGE=place``, ``final`` and ``recovered``), each port timed against the
constraints' reference; release 1.3's closed and recovered port figures are
the same report's on the clean build of 5faf55e (run record Risk report
ports), its other figures Route 08's.

.. list-table::
   :header-rows: 1

   * - class (ps)
     - 1.3 placed
     - 1.3 closed
     - 1.3 recovered
     - 2.0 placed
     - 2.0 closed
     - 2.0 recovered
   * - S-box
     - +47.5
     - +59.9
     - +5.1
     - +75.0
     - +30.3
     - +5.0
   * - state loop
     - +47.5
     - +70.1
     - +5.1
     - +75.0
     - +30.3
     - +5.0
   * - MixColumns
     - +196.5
     - +116.8
     - +68.0
     - +165.2
     - +106.8
     - +106.8
   * - round-key read
     - +352.1
     - +328.5
     - +328.5
     - +357.0
     - +282.6
     - +282.6
   * - H into GHASH
     - +107.6
     - +111.4
     - +9.8
     - +120.7
     - +83.7
     - +8.8
   * - PN loop
     - +50.6
     - +49.0
     - +5.2
     - +70.0
     - +40.3
     - +5.0
   * - input ports
     - +178.8
     - +57.6
     - +27.0
     - +186.6
     - +57.5
     - +10.0
   * - output ports
     - +120.0
     - +124.7
     - +29.6
     - +134.8
     - +117.7
     - +52.8
   * - PN write gate
     - +243.0
     - +216.9
     - +70.0
     - +360.3
     - +189.3
     - +190.0
   * - memory gates
     - +166.4
     - +91.5
     - +6.4
     - +184.4
     - +43.5
     - +5.1
   * - register read data (ECO reserve)
     - not a class
     - not recorded
     - +160.1
     - +87.6
     - +145.7
     - +145.7
   * - ``irq`` request into ``u_cdc.irq_core``
     - not a class
     - not recorded
     - +307.9
     - +476.4
     - +466.9
     - +466.9
   * - decode (address registers to ``u_regs``)
     - not a class
     - not recorded
     - +63.1
     - +121.1
     - +110.0
     - +60.7

The placed figures are with ideal clocks, the closed and recovered ones on
sign-off's extraction of each DEF. Recovery takes every class that it can
down to its floor of 5 ps, or 60 ps for the decode into ``u_regs``.

Clock and port registers
------------------------

Own clock report on the recovered database (``make clock-report
VARIANT=compact``), functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion, skew (ps)
     - ``fabric_clk`` insertion, skew (ps)
     - core port registers' mean, window below / above (ps)
     - fabric port registers' mean, window (ps)
     - worst memory input hold (ps)
   * - SS
     - 465.3 to 482.5, 17.1
     - 83.1 to 85.1, 2.0
     - 470.99, 4.6 / 4.8
     - 84.24, 1.2 / 0.9
     - +89.6
   * - TT
     - 332.9 to 346.8, 14.0
     - 57.9 to 59.9, 2.0
     - 340.55, 6.6 / 4.7
     - 59.30, 1.1 / 0.6
     - +45.2
   * - FF
     - 255.8 to 273.4, 17.6
     - 44.1 to 46.4, 2.2
     - 266.83, 10.2 / 5.0
     - 45.75, 1.1 / 0.6
     - +17.9

These means are release 2.0's own: it is a derivative with its own outline,
so its clock report holds no earlier release's means, and the chip clocks the
scheduler, the MAC and the fabric against them. They are committed as
``COMPACT_CLOCK_MEANS`` in the Makefile, and the ECO 01 replay's clock report
holds its means within 10 ps of them. The recovered DEF and GDS, the start of
the replay, are recorded in ``eco/eco01/start_compact.sha256``
(``bb2b6b03...``, ``690c6ae0...``).
