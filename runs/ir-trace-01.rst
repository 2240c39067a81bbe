IR trace 01: the VDD drop of release 2.0
========================================

Sign-off 15 reads a static drop of 1.15% on VDD and 0.47% on VSS for release
2.0, where sign-off 13 read 0.42% and 0.64% for release 1.3 at nearly the
same power (49.3 and 48.8 mW). Both are inside the specification's 2%, but
VDD's worst node nearly tripled and moved from the packet-number register
file to a row of cells under the template memory. The trace used the ir,
power and layout outputs of both sign-off runs as they stand, and the grid
of 2.0 rebuilt and solved again with OpenROAD's ``pdngen`` and
``analyze_power_grid`` on sign-off 15's ``layout/final.odb``, with the
instance powers, layer resistances and feed shapes of sign-off 15's own ir
scripts.

.. code-block:: text

   2.0  VDD  Worstcase IR drop: 8.08e-03 V   Percentage drop  : 1.15 %
   2.0  VSS  Worstcase IR drop: 3.30e-03 V   Percentage drop  : 0.47 %
   1.3  VDD  Worstcase IR drop: 2.93e-03 V   Percentage drop  : 0.42 %
   1.3  VSS  Worstcase IR drop: 4.45e-03 V   Percentage drop  : 0.64 %

Grid and feed points
--------------------

The sign-off configuration sets no ``power.sources``, so each net is fed
over its block pins on M9: every M9 strap along its whole length, plus its
two end shapes. Counted in both sign-off databases:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (sign-off 13)
     - release 2.0 (sign-off 15)
   * - die (um)
     - 73.71 by 351.27
     - 69.984 by 332.64
   * - M9 VDD straps, x (um)
     - 6, at 10.16 to 64.16
     - the same 6
   * - M9 VSS straps, x (um)
     - 7, at 5.36 to 70.16
     - 6, at 5.36 to 59.36
   * - M8 straps, VDD / VSS
     - 32 / 32
     - 30 / 31
   * - M8 to M9 via arrays (196 cuts each), VDD / VSS
     - 192 / 224
     - 180 / 186
   * - M7 to M8 cuts, VDD / VSS
     - 36,323 / 38,367
     - 34,545 / 32,788
   * - M2 to M5 via stacks, VDD / VSS
     - 5,809 / 5,810
     - 5,059 / 5,070
   * - feed shapes on M9, VDD / VSS
     - 18 / 21
     - 18 / 18
   * - average drop, VDD / VSS (mV)
     - 0.57 / 0.53
     - 0.66 / 0.67
   * - worst VDD pin
     - u_context.u_pn_memory.u_macro (6.34, 311.47), 2.93 mV
     - u_framer.record[85] (6.67, 9.45), 8.08 mV
   * - worst VSS pin
     - clkbuf_leaf_137_clock_north (5.99, 296.46), 4.45 mV
     - rebuffer2360 (48.68, 139.86), 3.30 mV

Every M8 strap meets every M9 strap of its net with a full array in both
builds, and the six M9 VDD straps stand at the same x. The seventh VSS strap
of 1.3 (x = 70.16) lies beyond 2.0's die, and VSS improved without it. No
feed point, M9 strap or M8 to M9 array was lost at the new outline, and the
average drop rose only as the 10% smaller die would suggest.

Cause
-----

Only one place in 2.0 is over 3.5 mV: 46 pins over 4 mV, all on the VDD
rail at y = 9.45 (M1 and M2, 18 nm wide) between the west core edge and
x = 19.5. It is the top rail of the last row of cells under the template
memory, whose grid halo starts at y = 9.48. The floorplan puts each memory on
the row grid, and macro placement then moves it up by up to 48 nm (the
template from 10.530 to 10.560), so the edge of the 1.08 um grid halo lies
30 nm above the rail's centre. The core grid's M5 straps stop at the halo and
are trimmed back to their last via, so the VDD straps at x = 2.59, 7.99,
13.39 and 18.79 end at y = 8.933 on the rail below. The rail at 9.45 gets its
first M2 to M5 stack at x = 24.25 and is fed along its own M1 and M2 for
22.1 um. The nearest M9 VDD strap (x = 10.16) lies directly above the worst
pin, so the distance to the mesh plays no part.

.. image:: ir_drop_template_corner.png

The same rails exist in 1.3, five or six in each build, one or two beside
each memory (the grid step's log of both builds warns of these same rails):

.. list-table::
   :header-rows: 1

   * - rail, memory
     - halo edge from the rail's centre
     - unfed length (um)
     - load (uA)
     - worst (mV)
   * - 2.0 VDD 9.45, template, below
     - 30 nm
     - 22.1
     - 29.8
     - 8.08
   * - 2.0 VDD 123.39, H, below
     - 42 nm
     - 22.0
     - 21.3
     - 3.48
   * - 2.0 VDD 233.55, key, below
     - 42 nm
     - 19.3
     - 9.2
     - 1.39
   * - 2.0 VDD 147.15, odd round keys, below
     - 42 nm
     - 22.1
     - 1.6
     - 0.84
   * - 2.0 VSS 279.18 and 309.42, packet numbers, below and above
     - 12 and 68 nm
     - 11.1
     - 1.8 and 2.5
     - 0.82 and 0.80
   * - 1.3 VSS 296.46, packet numbers, below
     - 12 nm
     - 11.1
     - 42.9
     - 4.45
   * - 1.3 VDD 137.97, H, below
     - 6 nm
     - 20.3
     - 11.0
     - 2.23
   * - 1.3 VDD 14.31, template, below
     - 18 nm
     - 22.1
     - 10.1
     - 2.01
   * - 1.3 VSS 247.86, key, below
     - 36 nm
     - 17.8
     - 3.8
     - 1.75
   * - 1.3 VSS 326.70, packet numbers, above, and VDD 161.73, odd round keys, below
     - 68 and 6 nm
     - 11.1 and 22.1
     - 5.5 and 10.5
     - 1.11 and 0.99

The load is the sign-off's power of the instances on the unfed part, at
0.7 V. What differs between the builds is which cells placement put there.
On 2.0's rail at 9.45 the clock buffer ``clkbuf_7_16__f_clock_south``
(BUFx16f at x = 11.07) takes 12.4 of the 20.9 uW and six scan flops 1.42 uW
each. The solver's currents through the one stack that feeds each rail
show the same ratio:

.. code-block:: text

   2.0  M4,24.2520,9.4500,M5,24.2520,9.4500,2.846e-05
   1.3  M4,24.2520,14.3100,M5,24.2520,14.3100,9.990e-06

The four pins within 1 um of that stack read 1.28 mV on average on 2.0
(0.49 mV on 1.3), so about 6.8 mV of the 8.08 mV is lost along the rail
itself. The solver writes voltages only for pins on M1, and the split between
the layers above M2 was not resolved further. In 1.3 the worst VSS pin sat on the same kind of rail,
under the packet-number register file with 42.9 uA. In 2.0 that rail carries
1.8 uA, so VSS's worst moved to an ordinary rail end beside the H memory's
west halo and fell to 3.30 mV.

The rise is therefore a fault of the supply grid, present in 1.3 and 2.0
alike. The new outline did not create it, but its placement put a large clock
buffer on the unfed rail under the template memory. Earlier builds were not
traced.

A second, smaller fault is new in 2.0. The VDD M7 strap at x = 11.232 under
the template ends at y = 8.601 with no cut to M8, because the lowest VDD M8
strap (y = 10.16 to 11.76) now lies over the template memory. In 1.3 the
same strap ran to y = 14.0 and met it. The rows under the template are fed
over M6 from the M7 strap at x = 22.03, and their pins average 0.95 mV
against 0.41 mV in 1.3, at most 1.54 mV.

.. image:: ir_drop_rel20.png

.. image:: ir_drop_rel13.png

Both maps show the largest drop of the pins in each 1 um square, on one
scale, with the memories in grey and the net's M9 straps marked above and
below the die.

Fix
---

``flow/pdn.tcl`` gets a variable ``PDN_MACRO_HALO_Y`` for the depth of the
macro grid's halo. Unset, it is ``MACRO_ROWS_HALO_Y`` as now, so release
2.0's build is unchanged. A later outline sets it to 0.945 um in its make
include (``export PDN_MACRO_HALO_Y = 0.945``), half a row less than the cut
rows, which keeps the rail of the nearest row of cells at least 135 nm
outside the grid halo. The rows stay cut at 1.08 um.

Rebuilding the grid with the change on 2.0's database, with the variable
unset, gave the same grid shapes as the unchanged script. With 0.945 it adds
15 VDD and 4 VSS stacks on exactly the rails of the table, moves some VSS
M7 strap ends beside the band channels by up to 0.135 um (175 more M7 to M8
cuts), and leaves no rail with more than 6.5 um between stacks or 3.3 um
past its last one. The 61 M4 pins without a via at the key memory's east
edge (Route 02) are unchanged.

For the release 2.0 database, a metal ECO on net VDD extends five core M5
straps (0.12 um wide) to 23 nm past the rail's centre and adds at each the
stack that the grid puts at x = 24.252 on the rail at 9.45: an M2 to M3
via ``VIA23_1_3_36_36``, an M3 pad of 0.09 by 0.034 um, ``VIA34_1_2_58_52``
and ``VIA45_1_2_58_58``.

.. list-table::
   :header-rows: 1

   * - rail
     - M5 strap x (um), strap end (um)
     - nearest signal metal in 2.0's GDS
   * - VDD 9.45
     - 8.052, 8.933
     - M4 43 nm (``u_framer._01871_`` at y = 9.372), must move
   * - VDD 123.39
     - 56.652, 62.052 and 67.452, 122.873
     - 79 nm or more
   * - VDD 233.55
     - 45.852, 233.033
     - 139 nm or more

A stack's M4 is wider than 25 nm and needs 72 nm to other M4, so the wire of
``u_framer._01871_`` must be routed again before the stack at x = 8.052 goes
in. At the other ten strap ends of these rails and of the rail at 147.15,
signal metal on M3, M4 or M5 overlaps the stack. The stub of the M7 strap at
x = 11.232 can be joined by an M8 VDD strap at y = 2.96 to 4.56 from
x = 10.16 to 22.576, with M8 to M9 arrays
(``via8_9_1600_1600_14_14_114_114``) on the M9 straps at x = 10.16 and 20.96
and M7 to M8 arrays (``via7_8_544_1600_21_7_78_78``) on the M7 straps at
x = 11.232 and 22.032. M8 carries no signal, so it needs no reroute. The
Release 2.1 carries the five stacks as part of ECO 03 (``flow/eco03_grid.tcl``,
sourced by its patch session), with the held nets beside them routed again
and net VDD among its ``[frozen]`` exceptions. The M8 strap is left out:
release 2.1's abstract must equal 2.0's, and an M8 strap would change it.

Results
-------

Every figure after the sign-off rows comes from the rebuilt grid solved with
OpenROAD in the same way as the sign-off's ir check. The grid rebuilt as
built reproduces sign-off 15 on both nets and sign-off 13 on VSS to the
reported digit.

.. list-table::
   :header-rows: 1

   * - case
     - VDD worst
     - VSS worst
     - VDD worst pin
     - rail 9.45 worst (mV)
   * - 1.3, sign-off 13
     - 2.93 mV, 0.42%
     - 4.45 mV, 0.64%
     - packet-number register file
     - 2.01 (rail 14.31)
   * - 1.3, grid rebuilt with 0.945
     - not solved
     - 3.02 mV, 0.43%
     -
     -
   * - 2.0, sign-off 15
     - 8.08 mV, 1.15%
     - 3.30 mV, 0.47%
     - u_framer.record[85] (6.67, 9.45)
     - 8.08
   * - 2.0, grid rebuilt as built
     - 8.08 mV, 1.15%
     - 3.30 mV, 0.47%
     - u_framer.record[85]
     - 8.08
   * - 2.0, grid rebuilt with 0.945
     - 2.92 mV, 0.42%
     - 3.30 mV, 0.47%
     - packet-number register file (6.34, 294.19)
     - 1.76
   * - 2.0, ECO of five stacks
     - 2.92 mV, 0.42%
     - VSS unchanged
     - packet-number register file
     - 2.50
   * - 2.0, ECO of the one stack at x = 8.052
     - 3.48 mV, 0.50%
     - VSS unchanged
     - u_ghash._12655_ (61.91, 123.39)
     - 2.50
   * - 2.0, ECO of all 15 stacks and the M8 strap
     - 2.92 mV, 0.42%
     - VSS unchanged
     - packet-number register file
     - 1.06

With either fix VDD's worst is again the packet-number register file at
2.92 mV, as in 1.3. The M8 strap alone lowers the rail at 9.45 only from
8.08 to 7.95 mV, so it is worth adding only together with the stacks.

.. image:: ir_drop_rel20_halo0945.png

Not run or not checked
----------------------

No sign-off check was run. The figures after the fix are OpenROAD's solver
on the rebuilt grid with sign-off 15's inputs, not the ir check itself. The
grid was rebuilt with OpenROAD's grid generator, not the flow's
place-and-route tool, and matched the routed grid but for two VSS M7 to M8
arrays at y = 233.424 that the routed grid lacks. The grid with 0.945 was
built on the routed database, so its stacks overlap signal wires there. The flow was not run from the floorplan with the
variable set, and no placement, routing, timing or DRC result exists for it.
The short VSS M7 strap ends of the 0.945 grid and the ECO's shapes were not
run through DRC. The ECO was not routed, and the wire of
``u_framer._01871_`` was not moved. The signal metal near each stack was
read from the GDS by layer, and the net names from the DEF. VDD was not
solved for 1.3 with 0.945. Whether the same rails explain the swing between
sign-off 12 (VDD 0.73%, VSS 0.38%) and sign-off 13 was not checked. Cutting
the rows farther from the memories, the other way to keep cells off these
rails, was not tried. The memories' power in the instance list (3.14 mW each,
6.02 mW for each round-key memory) rests on the sign-off's 3 mW estimate per
SRAM.
