Integration notes
=================

One ``kasai_msg`` sits in each port column of the test ASIC, between the
stream scheduler on the west and the port's MAC on the east. This document
lists what the chip needs to place, clock, reset and time it.

Views
-----

``make views`` writes the hand-off views of the block into the flow's build
folder: GDS, LEF, Liberty at each corner, the final netlist, SPEF and the SDC
of each mode. They were written for the routed block of route 01 and have not
been checked against it. The block is one flat level. No partition of it is hardened
separately, so no flat timing across a hierarchy applies.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``core_clk``
     - 1.171875 GHz
     - the port's reference, three times the 25GBASE-R block rate, shared with the MAC
   * - ``fabric_clk``
     - 400 MHz
     - the chip's register fabric, asynchronous to ``core_clk``

Both clocks enter on the north edge. The block's own tree balances the port
registers of each clock to within 30 ps of their mean arrival. The port
budgets below count from that mean arrival, so the chip's tree must deliver
each clock to the block's clock pin with the latency that the chip's timing
assumes for the scheduler, the MAC and the fabric.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each must
be held low for at least 100 ns with both clocks running. The core reset is
shared with the port's MAC: a frame cut by it is discarded by the MAC as well.
The fabric reset alone leaves traffic running.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - time outside the block, each way
   * - descriptors (``desc_*``)
     - ``core_clk``
     - 340 ps
   * - output stream (``tx_*``)
     - ``core_clk``
     - 380 ps
   * - AHB-Lite (``ahb_*``) and ``irq``
     - ``fabric_clk``
     - 1.25 ns
   * - scan, in shift mode
     - both at 100 MHz
     - 4 ns

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 10 fF.

The MAC
-------

The block offers the first beat of a frame only when the rest of the frame can
follow at one beat every six core cycles, the 25 Gb/s line rate. A MAC that
takes beats at that rate or slower never sees ``tx_tvalid`` fall inside a
frame. A faster sink can see gaps inside a frame. The MAC appends the FCS.

Supplies
--------

The supply pins are the vertical M9 straps of the block's mesh (``VDD`` and
``VSS``). The chip's grid must feed them from above. The block's static IR
drop is held to 2% of the supply, with each SRAM taken at 3 mW, so the chip's
own drop comes on top of that and the chip's budget must share the total
between the levels. Signals use M1 to M7 inside the block, and M8 and M9 carry
power only.

Test
----

The block has eight scan chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``core_clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``fabric_clk``.
``scan_en`` is held at 0 in functional mode and at 1 in shift mode, with both
clocks at 100 MHz. Every scan flop of the kit inverts from its scan input to
its output, and a chain of odd length ends in an inverter before its
``scan_out``, so each chain returns the pattern that was shifted in. The flow
writes the order of each chain to ``scan_chains.txt`` among its reports.
Memory test is not part of this block.
