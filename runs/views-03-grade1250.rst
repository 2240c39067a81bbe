Views 03: hand-off views of the 1.25 GHz grade, and the drop-in comparison
==========================================================================

``make views views-check GRADE=1250`` wrote the views of the final database
of sign-off 10 (route 06 after recovery) into ``build/grade1250/flow/views``
of its clean checkout, and read each back. Every read-back passed
(``views-check: every view read back``): the LEF and the Liberty views placed
and timed in a top-level session at SS, TT and FF, the netlist with the SPEF
and the SDC of each mode (0 names that match nothing, ``core_clk`` read at
800 ps in the functional SDC), the physical netlist with the kit's LEF, the
GDS in KLayout, and the reset test on the simulation netlist (400 samples
after reset, no unknown control output).

Drop-in
-------

``make views-compare GRADE=1250 VIEWS_REFERENCE_LEF=...`` compared the
grade's abstract with release 1.0's, written by ``make views`` on the release
build of 1ecdf7f:

.. code-block:: text

   compare_abstracts: reference kasai_msg: CLASS BLOCK, ORIGIN not given, SIZE 73.71 BY 351.27, SYMMETRY not given
   compare_abstracts: reference kasai_msg: 327 pins, 428 pin shapes, supply pins VDD VSS
   compare_abstracts: obstructions not compared: reference 954 shapes, candidate 848 shapes
   compare_abstracts: PASS, the candidate matches the reference

The same comparison had failed on sign-off 09's database with 323
differences (every signal pin and one VDD strap on M8), and its self-test
fails on a pin moved by one M4 track (``make views-compare-selftest``, in CI).

Port timing at the top
----------------------

Worst slack of each interface at the top against sign-off 10, at SS (ps):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, top / sign-off
     - hold, top / sign-off
   * - descriptors
     - 68.4 / 70.7
     - 65.3 / 72.7
   * - output stream
     - 4.5 / 6.0
     - 68.2 / 88.0
   * - AHB-Lite and ``irq``
     - 511.5 / 499.7
     - 29.4 / 35.5
   * - scan, functional mode
     - 138.8 / 127.4
     - 62.3 / 69.5

As in views 02, the top reads the worst port of each interface lower than
sign-off, but for the setup of AHB-Lite and scan, because it gets no
reconvergence credit on the clock path shared between the chip's registers
and the block's. Pin by pin the top reads the descriptors and the output
stream from 44 ps worse to 14.0 ps better than sign-off at SS, and single AHB-Lite
pins up to 361 ps worse in setup. The reset ports are left out, as in views
02. The whole table of every corner is ``check/ports.rst`` among the views.

Not read back: nothing was routed to the block's pins at the top level, no
chip grid was built onto its M9 straps, and the physical netlist was not
compared with the GDS by LVS. The grade's views were not compared with
release 1.0's Liberty, whose timing differs by design.
