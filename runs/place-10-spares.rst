Place 10: release 1.3, spare cells in the base
==============================================

Release 1.3 is release 1.2's RTL (``KASAI_GATED_MACROS``) with spare cells for
metal-only ECOs (the specification's spare plan). Synthesis gave release 1.2's
netlist byte for byte (SHA-256 ``8e9c04bd...``, 55,677 cells). After global
placement, ``flow/spares.tcl`` creates the islands: a ``TIELOx1`` each, the
island's gates with every input on the tie net, and spare ``SDFHx1`` flops
with D on the tie net, CLK on the clock root and SE on ``scan_en``. The chains
are stitched after that, so the spare flops join them.

``make place check-placement VARIANT=spares FLOW_THREADS=8``, three times:

.. list-table::
   :header-rows: 1

   * - run
     - islands (A, B, C, D1, D2)
     - result
   * - 1
     - 18, 10, 8, 8, 14, all of the control mix, band C's with one AOI22
     - placement passed; the chain check stopped on chain 6 (below); global
       route ended 1 track over on M3 at (25, 239) in band C
   * - 2
     - 18, 10, 6, 6, 14, datapath mix in C and D1, OAI22 for AOI22
     - placed and routed with no overflow; sign-off's power check then
       could not flatten the netlist (below)
   * - 3
     - as run 2, tie nets named ``spare.<island>.tie``
     - placed, routed and recovered (route 08)

Chain check. Placement repair of run 1 rebuffered a scan path through a
``CKINVDCx20`` and an ``INVx3``. The chain is whole, but the project's
placement check followed only ``BUF``, ``INV`` and ``HB`` cells and reported
chain 6 broken after 774 flops and 1,201 flops on no chain. The check now
passes through clock inverters as inverters; on run 1 it then found 8 chains
of 1,976 (six), 1,975 and 118 flops, 13,949 in all, 72 of them spare.

Congestion. Run 1 added 8 control islands to band C, where the ring's S-box
columns are already the block's tightest gcells (114% of what detailed routing
can fill in release 1.2, 117% here). The cipher ring and GHASH are fixed
datapaths whose likely ECOs are timing fixes and single gates, so their
islands took the smaller datapath mix (10 gates and a flop) and their count
went from 8 to 6. Run 2 routed with no overflow.

Names. Sign-off's power check of run 2 stopped in the gate-level flatten:
``Cannot add cell `\spare.A_00.tie_lo' because a signal with the same name
was already created``. The tie cell and its net had the same name, which
Verilog does not allow; the net is now ``spare.<island>.tie``.

Result, run 3
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (route 07)
     - release 1.3
   * - spare gates, flops, tie cells
     - none
     - 876, 72 (4 on ``fabric_clk``), 54
   * - spare area (um2), share of the core less macros
     - none
     - 121.9, 0.69%
   * - utilization at the floorplan, placed (check-placement)
     - 54.6%, 57.6%
     - 54.6%, 57.8%
   * - band A utilization after repair
     - 60.3%
     - 63.6%
   * - placement repair, worst setup (ps)
     - +36.1
     - +43.6 (with the ECO reserve of route 08)
   * - spare cells moved by legalization and later stages
     - none
     - 258 of 1,002 by a fraction of a micron, none vanished or changed
       master (``spare_cells.py --start`` against the placed DEF)

The placed cell area grew by 44 um2 for 122 um2 of spares, because placement
repair added less elsewhere. The picture of release 1.3 with its spares
marked is ``runs/kasai_msg_spares.png`` (``make spare-picture
VARIANT=spares``).
