Sign-off 09: the grade from a clean checkout of 822f4f3, not a drop-in
======================================================================

A clean clone of commit 822f4f3 ran ``make signoff GRADE=1250
FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in 70 minutes. The
closed DEF was byte for byte that of route 05's second pass in the working
build, and recovery at 8 threads wrote the same recovered DEF as at 4
(Recover 03). The whole sign-off passed, and so did the project's own
scripts:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 567 s
   PASS  slack        36 of 36 items passed, 588 s
   PASS  frozen       24 of 24 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 2275 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kasai_msg-1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock_report: PASS, 6 sessions, 0 over
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

Worst setup was +5.1 ps at SS, on the state loop from round unit 1's
``out_block`` to unit 0's ``substituted_q``, the floor that recovery keeps.
Hold was +10.4 ps at FF.

The hand-off views of that database were then written and read back (``make
views views-check GRADE=1250``, every view passed), and the grade's abstract
was compared with release 1.0's (``make views-compare GRADE=1250
VIEWS_REFERENCE_LEF=...``, 1.0's LEF written by ``make views`` on the release
build of 1ecdf7f). It failed:

.. code-block:: text

   compare_abstracts: pin VDD: shapes differ
     only in the reference: M8 (4.232 161.36 68.226 162.96)
     only in the candidate: M8 (10.16 161.36 65.76 162.96)
   compare_abstracts: pin core_clk: shapes differ
     only in the reference: M5 (33.888 351.186 33.912 351.27)
     only in the candidate: M5 (37.92 351.186 37.944 351.27)
   compare_abstracts: FAIL, 323 differences

Every signal pin and one VDD strap had moved. The die, the pin sides and the
pin counts were 1.0's, so sign-off itself had nothing to object to, but the
block could not take 1.0's place in a chip.

Two causes. The floorplan script sizes the bands from the netlist's unit
areas, and the grade's netlist is larger, so every band edge moved by up to
0.27 um, and with the bands the macros. One M8 strap over the H memory is cut
at the macro's grid, so it moved with it. The pin placer then spread each
edge's pins by the placement of the cells they connect to, which differs in
every netlist.

The fixes: the band edges are frozen at 1.0's values with the outline
(``flow/floorplan.py``, which now prints the bands the netlist would give and
uses the frozen ones; 1.0's floorplan data is unchanged), and the grade places
its signal pins from a file of 1.0's pins written from 1.0's closed DEF
(``make frozen-pins``, ``flow/pins_release10.tcl``). The grade's new floorplan
has all 327 pins of 1.0's closed DEF, supply pins included, to the database
unit. The layout was built again from the floorplan (route 06), and this run
does not stand as the release.
