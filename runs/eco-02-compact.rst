ECO 02: ECO 01 replayed on release 2.0
======================================

ECO 01 (``NEXT_MISSING_ENABLE`` at 0x001C, the patches in ``eco/eco01``) was
written on release 1.3's layout. Here the same stage and scripts replay it on
release 2.0's recovered database (Route 09), so that the stage is seen to
carry to a layout that it was not written on: ``make eco01 VARIANT=compact``
and ``make eco01-signoff VARIANT=compact``, in ``build/compact/eco01`` with the
sign-off name ``kasai_msg-eco01-compact``. The patched RTL synthesized again
gave release 1.3's ECO netlist byte for byte (``db0c1e1e...``).

The work tree built release 2.0 and the replay first. Its recovered DEF and
GDS (the GDS written without dates) are the replay's start, recorded in
``eco/eco01/start_compact.sha256``; release 2.0's own port means are
``COMPACT_CLOCK_MEANS`` in the Makefile; and the replay's ``[frozen]`` table
is ``signoff/database_eco01_compact.toml``. The clean checkout's ``make
signoff VARIANT=compact`` checks its recovered DEF and GDS against the
recorded hashes before the replay starts.

.. code-block:: text

   bb2b6b0366f0f6d3bbd9b9eb65dd5cccb144b2cc8f7bb1426d17753957332adb  kasai_msg.def
   690c6ae05431e739cf6f13c79c7baf196637b19c7fd01f5207264fd69aaeb882  kasai_msg.gds

Spares used
-----------

The patch took 109 spares, all in band A, and changed 189 nets, as on 1.3
(111 spares, 194 nets): 16 flops, 22 inverters, 17 AO21, 16 OAI22, 16 NOR2,
6 BUFx4, 5 OR4, 4 AND4, 3 NAND2, 2 AND2, 1 AND3 and 1 NOR3. Mean distances
by kind ran from 2.3 um (NOR3) to 13.3 um (flops), the longest 23.1 um (a
flop), against 28 um on 1.3. No spare of release 2.0 had to be left out
(``ECO01_AVOID`` is empty for this layout; 1.3 leaves out
``spare.A_04.ao21_0``, whose pins could not both be reached among 1.3's held
M2 wires).

.. list-table:: Band A's spares before and after the replay (``make spare-list``)
   :header-rows: 1

   * - kind
     - before
     - used
     - left
     - left on 1.3 after ECO 01
   * - inverter
     - 54
     - 22
     - 32
     - 12 of 36
   * - buffer
     - 18
     - 6
     - 12
     - 12 of 18
   * - NAND2, NOR2, NOR3
     - 18, 36, 18
     - 3, 16, 1
     - 15, 20, 17
     - 15, 20, 17
   * - AND2, AND3, AND4, OR4
     - 18 each
     - 2, 1, 4, 5
     - 16, 17, 14, 13
     - 16, 17, 14, 13
   * - AO21, AO22, OAI22, XOR2
     - 36, 18, 36, 18
     - 17, 0, 16, 0
     - 19, 18, 20, 18
     - 19, 36, 20, 18
   * - flop
     - 36
     - 16
     - 20
     - 20 of 36
   * - all
     - 360
     - 109
     - 251
     - 249 of 360

Bands B, C, D1 and D2 keep all of theirs. The revised mix leaves 32
inverters in band A, enough for a second change of ECO 01's size.

Route
-----

The first route left one changed net against held wiring: a short on M2
between ``eco01.read_8`` (the new D net of ``u_regs.read_data[8]``) and the
held net ``_0076_``, among the packed pins of the read-data flops at
(20.8, 327.7) um, where band A places at 70% against 64% on 1.3. The stage
now routes again in that case with the held net freed (``scripts/
eco_release.py``). With ``_0076_`` freed the two changed nets met at the same
place, so the next round freed every held signal wire within 1 um of it (32
nets, clock and supply wires held), and the third route had no violation on
a changed net; one changed wire (the tie net of island A_07) enters a clock
keep-clear, which the session's own keep-clear boxes identify. In all, 222
nets were routed (189 changed and 33 freed), and the ``[frozen]`` table
lists all of them. The work tree reached this in four replays: the first
stopped when the two changed nets met, before the release script could free
the wires around a place; the second was stopped by hand when its third
route reported the keep-clear marker without a net, which the route counted
as a violation; the third routed clean, and the splice refused the freed
nets' old wires, which it now replaces; the rest of that replay (final
stage, GDS, extraction, wiring check) then ran by hand from the splice. A
replay on the first floorplan (Place 11, run 1) at 4 threads had met the
same kind of short at the read-data flops. The clean checkout runs the whole
stage.

.. code-block:: text

   nets compared: 73233, listed as changed: 222, routed in the final layout: 222
   wires of the changed nets by layer: M1 1087, M2 2897, M3 2038, M4 1022, M5 485, M6 79, M7 6
   components, pins and special nets: unchanged
   nets outside the list with other pins or wiring: 0

Settings specific to one layout
-------------------------------

* ``ECO01_AVOID``: ``spare.A_04.ao21_0`` on release 1.3 (its pins among 1.3's
  held M2 wires), none on release 2.0.
* The nets freed around a violation are found by the stage on each layout;
  none is named in the project's files, except as the replay's ``[frozen]``
  exceptions, which the work tree's build wrote.

Timing
------

The project's risk report on the replay's layout (``make risk-report
VARIANT=compact RISK_STAGE=eco01`` with ``RISK_DB`` and ``RISK_SPEF`` set to
it), against release 2.0's recovered database (Route 09), setup at SS in ps:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0
     - replay
     - on 1.3, ECO 01
   * - register read data (reserve of 100 ps)
     - +145.7
     - +45.3
     - +160.1 to +37.6
   * - ``irq`` request into ``u_cdc.irq_core``
     - +466.9
     - +353.8
     - +307.9 to +192.5
   * - decode (address registers to ``u_regs``)
     - +60.7
     - +20.4
     - +63.1 (after: not recorded)
   * - every other class
     - 
     - within 0.1 ps of release 2.0
     - within 0.2 ps

The decode took 40 ps of its 60 ps floor; the floor kept it positive. The
replay's whole sign-off is Sign-off 16.
