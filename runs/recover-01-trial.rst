Recover 01: leakage recovery on the closed database of route 03
===============================================================

``make recover`` ran on a copy of the closed database of route 03, the layout
that sign-off 03 judged (``RECOVER_INPUT`` and ``RECOVER_WORK`` pointed at the
copy). The setup margin was 10 ps and the hold floor the flow's hold margin
of 10 ps. The stage took 4 minutes on 4 threads, of which the greedy swaps in
the functional mode took 60 s.

The stage times each mode in a session of its own, on sign-off's extraction of
the closed DEF. In the functional mode it moves SLVT cells to LVT and then LVT
cells to RVT, in the order of TT leakage saved per ps of delay added. Each
batch of moves is timed, and moves are taken back where an end falls under its
floor (the margin, or the closed slack where that was less) or a pin's slew or
load gets worse than on the closed database, with the scan constants in place
and lifted. The shift session takes back what scan shift cannot keep, and a
last session applies the list to the closed database again, checks it and
writes the layout.

The closed database already met the Vt mix of the specification, with SLVT at
4.65% and RVT at 84.20% of the logic cells. Recovery moved 9,456 cells to a
slower flavour and cut the cell leakage at TT by 69%:

.. code-block:: text

   swaps: 9456
     SL to L: 846
     SL to R: 2131
     L to R: 6479
   recovered, func mode: worst setup 10.0 ps, worst hold 8.3 ps
   ends under their floor: 0; pins newly over a slew or capacitance limit: 0, 0 with the scan constants lifted
   layout against the closed database: 0 cells moved, 0 added, 0 removed, 0 with another outline or other pins, 0 nets with other connections or wires

.. list-table::
   :header-rows: 1

   * - figure
     - closed (route 03)
     - recovered
   * - SLVT, LVT, RVT cells
     - 3,152 / 7,559 / 57,064
     - 175 / 1,926 / 65,674
   * - SLVT and RVT share of logic cells
     - 4.65% / 84.20%
     - 0.26% / 96.90%
   * - cell leakage at TT (uW)
     - 56.58
     - 17.33
   * - worst setup, func, stage's timer (ps)
     - +77.6
     - +10.0
   * - worst setup, func SS, sign-off (ps)
     - +77.8
     - +9.9
   * - worst hold, FF, sign-off (ps)
     - +8.3
     - +8.3
   * - slew pins over the limit, sign-off
     - 11 (0.3247 ns)
     - the same 11 (0.3247 ns)
   * - worst setup, shift, stage's timer (ps)
     - +5400.6
     - +5388.2

The leakage of the macros (773.4 uW at TT, an estimate from their typical
views) did not change. The 17 ends that had less than 10 ps of hold on the
closed database kept at least that slack. Were every logic cell but the
flops RVT, the cells would leak 15.70 uW, so the greedy swaps reached 96% of
the saving that the rules allow. The flops keep their flavours by rule, and
the 143 SLVT and 380 LVT flops of the closed database leak 4.96 uW of the
17.33.

The paths that the specification expects a move to RVT to reopen, at the slow
corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - path class
     - LVT and SLVT logic cells kept
     - worst slack, closed (ps)
     - worst slack, recovered (ps)
   * - round units, S-box and MixColumns
     - 366 of 2,647
     - +85.9
     - +10.1
   * - state loop between the round units
     - 203 of 925
     - +85.9
     - +10.1
   * - H into the GHASH multiplier
     - 19 of 56
     - +127.4
     - +14.9
   * - round-key read and its wire
     - none to keep (132 flops held)
     - +298.5
     - +296.7

Sign-off on the recovered layout
--------------------------------

Three checks of the sign-off command ran on the recovered DEF and GDS, with a
copy of the configuration whose files named them. ``frozen`` passed all 24
items against the closed DEF (ports, logic, placement, pins, outline, clock
tree, and M1 to M9 and V1 to V9), with 9,456 cells resized and none added,
removed or moved, and no net rerouted. ``slack`` passed all 36 items, with
setup at +9.9 ps at SS in the functional mode, 0.1 ps under the stage's own
reading. ``electrical`` failed on the same 11 slew pins, at the same figure,
as sign-off 03 read on the closed database. Route 04's ECO repairs those.

Power recovery by the timing repair command
-------------------------------------------

On the same closed database, ``repair_timing -recover_power 100`` in the
router changed no cell at all, with a setup margin of 10 ps and the flops
and clock cells set dont_touch, in four variants with and without
``-skip_size_down``, ``-match_cell_footprint`` and the other skip options. OpenROAD 26Q2, which cannot read the router's
database, was given the closed DEF instead, and its ``-recover_power`` stopped
with signal 11 in ``GlobalRouter::addDirtyNet`` on its first resize, since that
session had no global route. That command resizes to smaller cells, which
would move cells and wires in any case. The greedy swaps stay the stage's
only method.

Not run
-------

The power check and the leakage goal did not run, since they need the
workload on the recovered netlist. The DRC and LVS decks did not run on the
recovered GDS, and equivalence was not run, since a swap keeps each cell's
function. The recovered GDS was read in KLayout once by hand: its top cell
has the same 932,663 placements as the closed GDS with the flavours masked,
and the same shape count on each of 42 layers.
