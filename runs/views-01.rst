Views 01: hand-off views of route 03, read back
===============================================

``make views`` built the hand-off views from the final database of route 03
(the DEF, SPEF and GDS of ``build/flow/final``, the layout that sign-off 03
judged) in 68 s, and ``make views-check`` read every view back in the tool
that consumes it. Every read-back passed. ``make views-selftest`` then fed
each check one bad input, and each failed as it must.

Cause and fix
-------------

The earlier rule named the final DEF as its prerequisite, so ``make views``
would have rebuilt every flow stage whose inputs had changed since. A dry run
listed a new floorplan. The views now take the database that ``VIEWS_FROM``
names, stop when its files are missing, and never build it, so the recovered
database can be given in its place.

The abstract writer obstructs every layer that it finds in use over the whole
die, the supply straps too, and this covered the M9 supply pins and the M8
straps alike. The view session now makes the M8 straps part of the supply
pins, writes the abstract with the core closed and the shapes of the 2.16 um
margin drawn as they are, and ``scripts/abstract_lef.py`` drops the 64
obstructions on M8 and 13 on M9, each of which lies inside a supply pin shape.

The timing model's arcs count from the block's clock pin and carry the
block's tree as clock tree paths. With ideal clocks the top-level timer took
the tree off the clock path again (the report names it macro clock tree
delay), and the first attempt, which set the latency of the block's clock pin
to minus the mean arrival, read -248 ps at ``tx_tready``. The top-level
session therefore propagates its clocks and gives the net into the
block's clock pin a delay of minus the mean arrival at the block's registers,
the late mean on early paths and the early mean on late paths, so that the
chip's registers launch and capture as sign-off's reference register does.

Read-back
---------

.. code-block:: text

   views: block kasai_msg class BLOCK size 73.71 x 351.27 um placed at 73.728 351.312, status LOCKED
   views: 327 pins on the instance, 327 with shapes
   views: core_clk mean arrival at 13765 registers 375.11 ps early, 438.29 ps late
   worst slack max 105.72          (SS; TT 213.67, FF 273.18)
   worst slack min 28.84           (SS; TT 14.60, FF 9.14)
   views_ports: PASS, 0 unmatched
   views: netlist 67781 instances, 70559 nets, 325 ports
   views: spef kasai_msg_ss.spef 1848 unannotated drivers, 0 of them with a load
   views: sdc kasai_msg.func.sdc read, complete, 0 names that match nothing
   views: 91 other warnings 1521
   views: sdc kasai_msg.shift.sdc read, complete, 0 names that match nothing
   views: physical netlist 142219 instances, 0 supply pins unconnected
   gds_summary: 279 cells, top cells kasai_msg, database unit 0.00025 um
   gds_summary: outline (0.0, 0.0) to (73.71000000000001, 351.27) um, LEF size 73.71 x 351.27 um
   gds_summary: 4 cells hold nothing: fakeram7_128x64 fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
   reset outputs: 400 samples after reset, 0 with an unknown control output

The LEF and the Liberty of each corner were read by OpenROAD in a die three
times the block's size, with the block placed as a macro at its centre and the
ports timed against the budgets of the functional constraints. The
constraints of both modes were read by OpenSTA on the simulation netlist with
the SS parasitics. The 1,848 unannotated drivers are the adders' unused carry
outputs, which have no load. The shift constraints hold every clock gate's
test enable at 0 while ``scan_en`` = 1 reaches it as 1, which the timer
reports 91 times (STA-1521). The physical netlist was read by OpenROAD with the
kit's LEF and has as many instances as the DEF has components. KLayout read
the GDS with a cell for every master of the physical netlist, and the
simulator ran the reset test on the simulation netlist. The functional
session's worst slacks, +76.4 ps setup and +23.1 ps hold, lie within 1.4 ps of
sign-off 03's at SS, and the shift session's hold within 0.2 ps.

Port slacks against sign-off
----------------------------

Worst slack of each interface in the top-level session on the views and in
sign-off 03, in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup, views / sign-off
     - SS hold, views / sign-off
     - FF setup, views / sign-off
     - FF hold, views / sign-off
   * - descriptors
     - 125.6 / 118.1
     - 56.1 / 63.5
     - 301.7 / 296.5
     - 20.4 / 21.8
   * - output stream
     - 105.7 / 112.5
     - 43.5 / 61.1
     - 273.2 / 271.2
     - 22.0 / 29.4
   * - AHB-Lite and ``irq``
     - 749.2 / 743.3
     - 28.8 / 33.3
     - 956.3 / 954.5
     - 9.1 / 10.9
   * - scan, functional mode
     - 196.0 / 183.7
     - 61.0 / 68.9
     - 347.7 / 340.8
     - 16.9 / 18.6

Port by port the views read between 49 ps less and 16 ps more than sign-off.
Three causes are known. The views come from the flow's SPEF, while sign-off
extracts the layout afresh and reads the mean ``core_clk`` arrival 6 ps later
at SS. The top level has no clock path in common between the chip's registers
and the block's, so it gets no reconvergence credit, and outputs read up to
49 ps less (hold on the output stream most of all). Sign-off names an input
only through the endpoints whose worst path starts at it, so its figure for
an input can be better than the port's worst. The views are the pessimistic
side on hold at every interface. The reset ports are bounded by a maximum delay
that ignores the clock latency, which the model does not carry, and they are
left out of the comparison. The whole table of every corner is written to
``check/ports.rst`` among the views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - view
     - before (route 01 rule)
     - after
   * - database
     - the final one, rebuilt first where its inputs had changed
     - the one that ``VIEWS_FROM`` names, never rebuilt
   * - LEF, M1 to M7
     - obstructed over the die
     - core obstructed, margin drawn as it is
   * - LEF, M8 and M9
     - obstructed over the die, supply pins on M9 only
     - supply pins on M8 and M9, no obstruction
   * - netlists
     - the flow's netlist without physical cells
     - that netlist, and one with every physical cell and supply connection
   * - SPEF
     - one file
     - one file for each corner (one extraction)
   * - arrivals for the chip
     - none
     - mean, early and late clock arrival at each corner
   * - read back
     - nothing
     - every view, ``make views-check``

Not checked
-----------

* No route was made to the block's pins at the top level. In the abstract 310
  of the 325 signal pins lie under an obstruction in the drawn margin, which
  the writer merged from the wires that reach them, and whether a chip router
  reaches them is untried.
* The chip's grid was not built onto the block's M9 straps in the top-level
  session.
* The physical netlist was not compared with the GDS by LVS.
* Only the SS SPEF was read. The TT and FF files are byte for byte the same,
  which the check compares.
* The timing models were compared with sign-off at the ports only, and paths
  through the memories rest on their typical views.
* The Liberty gives the block an area of 16,629 um2, the area of its cells and
  macros, and not the die area of 25,892 um2.
* The GDS holds empty cells for the four SRAM masters.
* The functional constraints place the port budgets with the sign-off
  command's helper, and its choice of reference register differs between
  timers. On this layout, at SS, the router's own timer took
  ``u_framer.u_block_fifo.g_entry[1].entry_q[129]``, whose early arrival is
  393 ps against a mean of 428 ps, where sign-off took
  ``u_framer.u_align_fifo.g_entry[1].entry_q[62]``. It read 106 ps at
  ``tx_tdata[114]``, where OpenROAD on the same DEF and SPEF read 141 ps and
  sign-off 150 ps. The views do not depend on it, since the model's arcs
  exclude the port delays, but every session of the router that reads these
  constraints after the tree is affected.
