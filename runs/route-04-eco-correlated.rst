Route 04: the ECO on sign-off's extraction
==========================================

Route 04 restarts from the routed database of route 03 before its ECO
(``5_3_fillcell``), so placement, the clock tree and routing are those of
route 03. Only the ECO stages changed: they now time the block on sign-off's
extraction of its DEF, repair slews with the scan constants lifted, and
repair to a setup margin of 5 ps and a slew margin of 5% instead of 80 ps and
30% (run record Correlation 01).

What the ECO read before it changed anything, on sign-off's extraction:

.. code-block:: text

   eco: before
   worst slack max 31.57
   worst slack min 3.40
   rebuffer299/Y                         320.00  343.37  -23.37 (VIOLATED)

Setup was already 26 ps over the margin, so timing repair made no setup move.
The ten slew misses were all on the scan enable tree, driven by one INVx1
(``rebuffer299``), which slew repair resized. Hold repair took the worst
hold from 3.4 ps to the 10 ps margin in both modes:

.. list-table::
   :header-rows: 1

   * - step
     - resized
     - buffers added
     - worst after, predicted (ps)
   * - slew repair, scan constants lifted
     - 2
     - 0
     - no slew or capacitance miss
   * - timing repair, func (hold only)
     - 242
     - 1,319
     - hold +10.6
   * - hold repair, shift
     - 321
     - 466
     - hold +10.4

After the shift repair the stage extracted the DEF again and timed each mode
on it:

.. code-block:: text

   func: worst setup 31.6 ps, worst hold 10.4 ps, slew and capacitance violations 0
   shift: worst setup 5393.6 ps, worst hold 10.4 ps, slew and capacitance violations 0

The hold buffers were timed on estimates until routed, and the routed figure
was 0.2 ps under the prediction. The router's own extraction read 24.5 ps of
setup on the same layout, 7 ps under sign-off's extraction, as Correlation 01
found. The whole sign-off run of this layout is sign-off 04.
