ECO 01: NEXT_MISSING_ENABLE on release 1.3's spares, metal only
===============================================================

ECO 01 rehearses the metal-only ECO stage on release 1.3 with one change of
the kind a register block takes: a register ``NEXT_MISSING_ENABLE`` at 0x001C
(RW, bits 15:0, reset 0 by the core reset) whose bits select which
``NEXT_MISSING`` bits drive ``irq``. The new term enters ``irq_request`` ahead
of the crossing's first flop (``u_cdc.irq_core``), so the crossing stays as it
is. The change is not a release.

The RTL, model, specification text and bench additions are patches in
``eco/eco01/``, which ``make eco01-source`` applies to a copy of the sources
in ``build/eco01/source``; ``tb/`` and ``rtl/`` stay frozen. The bench patch
adds checks and removes or loosens none: the irq model takes the new term,
a new run ``test=next_missing_enable`` (seed 12) checks the reset value, 39
write and read-back patterns, each ``NEXT_MISSING`` bit enabled and masked,
both sources at once and a W1C of ``NEXT_MISSING`` meeting 120 new events,
and the three reset runs add each reset alone with a read or a write to
0x001C in the first cycle after the reset ends. On the patched RTL all twelve
runs pass in Verilator and in the four-state simulator; on the release RTL the
new run and the three reset runs fail, as do four hand-made faults (no core
reset on the register, bit 15 missing from the ``irq`` term, W1C winning over
a new event, bits 31:16 read back).

Start
-----

``make eco01-start`` checks release 1.3's recovered DEF and GDS against
``eco/eco01/start.sha256`` before anything else. The GDS is written without
dates (``scripts/gds_dates.py`` after the merge in the recovery stage): a
first clean checkout rebuilt the recovered DEF byte for byte, but its GDS
differed in the library and cell dates alone, which the check would have
refused.

.. code-block:: text

   3a6c365bd213180bc8542a2a4baba185d0318a2ca024e273afcbbb5cee793a33  kasai_msg.def
   c2109ccac3fa5ec544b90c7c1eb81434a3c2787fdf3df3425a9905cc14e7480e  kasai_msg.gds

The change in gates
-------------------

The patch is the smallest difference at the old cones' outputs
(``flow/eco01_patch.tcl``), built from the registers' own outputs and mapped
onto free spares of band A:

.. list-table::
   :header-rows: 1

   * - function
     - gates
   * - the register, bit i: next state ``(wdata_i & load) | (enable_i & hold)``
       on the flop's inverted outputs
     - spare flop, ``OAI22``
   * - read data, bit i: ``read_data_d_i | (reading & enable_i)`` at the cut
       D pin of ``u_regs.read_data[i]``
     - ``INV``, ``AO21``
   * - interrupt: ``irq_core_d | (running & any(next_missing & enable))`` at
       the cut D pin of ``u_cdc.irq_core``
     - 16 ``NOR2``, 5 ``OR4``, ``AO21``
   * - decode of 0x001C in the execute state, in three levels
     - ``INV``, ``AND3``, 3 ``AND4``, ``NOR3``
   * - load and hold terms, low-active and held off in the core reset; read
       term
     - ``INV``, ``AND2``, 3 ``NAND2``, ``AND2``
   * - drivers of the load, hold and read terms for each half of band A
     - 6 ``BUFx4``
   * - copies of a tapped signal in the other polarity
     - ``INV``

No cell is added, removed, moved or resized, and no flavour changes. Every
net whose pins change (194) loses its wires; every other net keeps its wiring
as special wiring in a routing session of its own, clock wires on M3 to M7
within 10 um of the change are kept clear by 0.1 um, the router routes the
194 nets on M2 to M7, and their routes are spliced into the patched DEF
(``scripts/eco_splice.py``). The supply grid is not touched.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what failed
     - cause
     - answer
   * - 1, base without reserve
     - one end-of-line spacing violation on M2 at an ``AO21``'s A2 and B
       pins; on a second try with another inverter, the same
     - the two pins of ``spare.A_04.ao21_0`` could not both be reached among
       the held M2 wires
     - that spare left out (``ECO01_AVOID`` in ``mk/eco01.mk``)
   * - 2, base without reserve
     - read data -49.7 ps at SS; an S-box path from +5.0 to +0.5 ps; a band B
       register's clock 1.7 ps later
     - the ``AO21`` and its wires cost about 85 ps where closure had left
       35.8 ps; a reset net tapped in band C was routed anew from band C to
       band A and coupled into the ring; new wires ran beside a clock trunk
     - the base keeps a 100 ps reserve at the read data and ``irq_core``
       (route 08); taps weigh a net's span; clock wires near the change are
       kept clear
   * - 3, base with the reserve
     - the load term's slew 543 ps (limit 320) and -154 ps into the new
       flops; an address flop's own output, tapped, slowed a path into the
       frame builder's SCI-table gates to -43.5 ps; then a write-data path
       into the context unit to -16.5 ps
     - one ``NAND2x1`` drove sixteen gates across band A; taps on weak
       drivers and on paths that recovery left at their floor
     - spare buffers drive each half of band A; the decode takes three levels;
       taps read sign-off's timing of the start and avoid nets with less than
       60 ps, flops' own outputs and nets outside band A

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 111: 16 flops, 24 ``INV``, 17 ``AO21``, 16 ``OAI22``, 16 ``NOR2``,
       6 ``BUFx4``, 5 ``OR4``, 4 ``AND4``, 3 ``NAND2``, 2 ``AND2``, 1
       ``AND3``, 1 ``NOR3``
   * - distance from each spare to its place in the patch
     - flops 13 um on average, 28 um at most; gates 5 to 12 um on average, 28
       um at most
   * - nets changed, routed
     - 194, every one within band A (the longest spans 15.6 um)
   * - wires of the changed nets by layer (segments and vias)
     - M1 to M7 (``eco01-wiring`` report); no wire on M8 or M9
   * - wiring check (``make eco01-wiring``)
     - 72,840 nets compared; components, pins and special nets unchanged; no
       net outside the list with other pins or wiring
   * - ``[frozen]`` of sign-off, against the recovered DEF
     - cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted: the
       listed ones; pins, outline, base layers and every layer M1 to M9 and V1
       to V9 passed
   * - routing violations on changed nets
     - 0; one changed wire enters a clock keep-clear
   * - detailed route of the changed nets
     - 12 s on 8 threads

Spares left in band A after ECO 01 (``make spare-list`` against the start):

.. list-table::
   :header-rows: 1

   * - kind
     - inv
     - buf
     - nand2
     - nor2
     - nor3
     - and2
     - and3
     - and4
     - or4
     - ao21
     - ao22
     - oai22
     - xor2
     - flop
   * - left of
     - 12/36
     - 12/18
     - 15/18
     - 20/36
     - 17/18
     - 16/18
     - 17/18
     - 14/18
     - 13/18
     - 19/36
     - 36/36
     - 20/36
     - 18/18
     - 20/36

Bands B, C, D1 and D2 keep all their spares (190, 66, 66 and 266). Band A
could take a second change of ECO 01's size except for inverters, of which
it used 24 and has 12 left.
