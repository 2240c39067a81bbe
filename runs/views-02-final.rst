Views 02: hand-off views of the final database, read back
==========================================================

``make views views-check`` built the hand-off views from the recovered
database of route 04 (``build/flow/recovered``, the database that sign-off 06
judges) and read each one back. The port slacks were set beside those of
sign-off 05, whose layout differs from this one by four swaps taken back for
slew. The first check stopped in the netlist session: an input port was among
the unannotated drivers, and the timer takes no port for ``-of_objects``. The
session now finds a port's net by its name, and the check then passed:

.. code-block:: text

   views: block kasai_msg class BLOCK size 73.71 x 351.27 um placed at 73.728 351.312, status LOCKED
   views: 327 pins on the instance, 327 with shapes
   worst slack max 12.33           (SS; TT 155.81, FF 226.14)
   worst slack min 30.19           (SS; TT 15.62, FF 10.00)
   views_ports: PASS, 0 unmatched
   views: netlist 70262 instances, 73040 nets, 325 ports
   views: spef kasai_msg_ss.spef 1863 unannotated drivers, 0 of them with a load
   views: sdc kasai_msg.func.sdc read, complete, 0 names that match nothing
   views: sdc kasai_msg.shift.sdc read, complete, 0 names that match nothing
   views: physical netlist 139512 instances, 0 supply pins unconnected
   gds_summary: 211 cells, top cells kasai_msg, database unit 0.00025 um
   gds_summary: 4 cells hold nothing: fakeram7_128x64 fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
   views-check: every view read back

Worst slack of each interface in the top-level session on the views and in
sign-off 05, in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup, views / sign-off
     - SS hold, views / sign-off
     - FF setup, views / sign-off
     - FF hold, views / sign-off
   * - descriptors
     - 91.6 / 127.8
     - 79.2 / 86.0
     - 293.5 / 288.1
     - 29.4 / 31.4
   * - output stream
     - 12.3 / 31.8
     - 69.4 / 92.5
     - 226.1 / 241.3
     - 24.7 / 35.1
   * - AHB-Lite and ``irq``
     - 604.5 / 594.2
     - 30.2 / 35.7
     - 904.7 / 900.5
     - 10.0 / 12.0
   * - scan, functional mode
     - 198.2 / 184.8
     - 62.3 / 68.8
     - 347.6 / 342.0
     - 17.2 / 18.8

The views now read the same extraction as sign-off, so the 6 ps offset of
views 01 is gone. They remain the pessimistic side on hold at every interface
and on setup of the outputs, by up to 49 ps at SS, because the top level gets
no reconvergence credit on a clock path shared between the chip's registers
and the block's. Recovery took 20 to 30 ps of setup from the output stream's
paths, which is why its worst at the top fell from 105.7 ps (views 01) to
12.3 ps. The reset ports are left out, as in views 01. The whole table of
every corner is in ``check/ports.rst`` among the views.

Not read back: nothing was routed to the block's pins at the top level, no
chip grid was built onto its M9 straps, and the physical netlist was not
compared with the GDS by LVS.
