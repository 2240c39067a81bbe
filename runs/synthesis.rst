Synthesis 01: first synthesis at two and five round units
=========================================================

The whole block was synthesized at both sizes of the cipher ring with
``make synth-sizes``, on the functional constraints and the SS libraries of the
R, L and SL flavours (flops in R). The sources were those of the working tree
at commit 64e7749, where the context unit and changes to the frame builder and
the GHASH unit were not yet committed. Two units are built, because their count
lies nearer the planned 50,000 cells.

Results
-------

Counts are of the flat netlist. Buffers and ties are the cells that the
sign-off size check leaves out. Slack is given twice: the synthesis estimate
counts wires, the clock tree and the buffers that layout will add on wide nets,
and the synthesis timing report takes ideal clocks, wires by fanout and no
repair.

.. list-table::
   :header-rows: 1

   * - figure
     - ROUND_UNITS = 2
     - ROUND_UNITS = 5
   * - standard cells
     - 59,009
     - 80,433
   * - buffers, ties
     - 91, 2
     - 111, 2
   * - cells without buffers and ties
     - 58,916
     - 80,320
   * - flops
     - 13,790
     - 17,194
   * - clock gates (instantiated)
     - 91
     - 111
   * - macros
     - 6
     - 6
   * - standard-cell area (um2)
     - 8,742.9
     - 11,456.8
   * - macro area (um2)
     - 6,218.5
     - 6,218.5
   * - R, L, SL cells
     - 46,064, 10,050, 2,895
     - 71,843, 4,745, 3,845
   * - Vt mix (R / L / SL)
     - 78.1% / 17.0% / 4.9%
     - 89.3% / 5.9% / 4.8%
   * - core_clk slack, synthesis estimate (ps)
     - +12
     - -7
   * - worst slack, synthesis timing report (ps)
     - -94.2
     - -114.2

Two units give 59,009 cells, 18% above the planned size and within the
specification's ceiling, and five give 80,433. SLVT stays under 5% of cells at
both sizes, so recovery has room under the 32% cap, and RVT is well above 30%.

The unit counts at two units against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - instance
     - estimate
     - synthesized
   * - ``u_ring`` (two ``aes_round`` and the ring)
     - 12,500
     - 13,467
   * - ``u_framer``
     - 7,000
     - 15,826
   * - ``u_ghash``
     - 9,500
     - 11,403
   * - ``u_context``
     - 3,500
     - 5,747
   * - ``u_injector``
     - 2,500
     - 4,372
   * - ``u_expander``
     - 2,000
     - 2,144
   * - ``u_ahb``, ``u_cdc``, ``u_regs``
     - 3,000
     - 3,242
   * - register slices, reset synchronizers
     -
     - 872
   * - top level, outside any unit
     -
     - 1,942

The frame builder is more than twice its estimate and accounts for most of the
difference. The 1,942 cells outside any unit are mostly inverters on the
borders between units; they carry no unit prefix, so the floorplan cannot
assign them to a band.

Timing
------

At two units the only paths that miss the core period by more than 5% in the
synthesis timing report run from ``tx_tready`` to the 146 enables of the
output register slice (``u_tx_slice.out_valid``, ``u_tx_slice.out_data``),
-94.2 ps at depth 3. The port drives a net of fanout 148 that synthesis leaves
unbuffered for layout, and the estimate, which counts that buffer tree, gives
the same path 117 ps to spare. It is still a one-cycle path from a port with a
380 ps budget into a 145-bit enable, which the plan meant the register slices
to avoid.

The tightest register path at two units is the packet-number loop of the
context unit: the packet-number memory read, the threshold compare and the AN
select into ``u_context.g_table[3].current_an_q[1]``, 12 cells deep, with
66 ps to spare in a separate timing session on the netlist at the slow
corner, with ideal clocks and no wires. Layout will
add the wire from the memory on the west edge.

At five units two more groups miss by more than 5%. The round-key bank select
runs from ``u_ring.s2_pass[4]`` through a net of fanout 84 into stage 1 of
``u_ring.g_unit[0].u_round`` (``substituted_q``), -87.0 ps at depth 14. The
pop of the frame builder's block FIFO runs from
``u_framer.u_block_fifo.read_pointer[0]`` to the keystream FIFO's pointers
and the credit in ``u_injector.ks_credit``, -114.2 ps at depth 13, through a
net of fanout 148.

Effort
------

After this run synthesis was moved to high effort. Both efforts were run at
two units on one copy of the sources (commit 51df3db with an uncommitted
change to the top level), so the RTL differs slightly from the run above.

.. list-table::
   :header-rows: 1

   * - figure
     - default effort
     - high effort
   * - standard cells
     - 59,088
     - 55,401
   * - flops
     - 13,847
     - 13,847
   * - standard-cell area (um2)
     - 8,732.9
     - 8,524.2
   * - R, L, SL cells
     - 49,406, 6,628, 3,054
     - 45,584, 7,961, 1,856
   * - core_clk slack, synthesis estimate (ps)
     - +18
     - +24
   * - worst slack, synthesis timing report (ps)
     - -26.3
     - -213.5
   * - run time (s)
     - 17
     - 50

The worse figure of the timing report at high effort is the same ``tx_tready``
path, whose net of fanout 149 that build leaves unbuffered for layout. Every
other path meets the period by the report. A high-effort netlist of the
sources of that time was also proved equal to the RTL.

The netlist that ``make synth`` wrote at high effort on the sources of
commit 5271cf8, with edits not yet committed (57,291 cells), adds one group
to the misses of more than 5% in the synthesis timing report. The pass count of the block that leaves unit 1
(``u_ring.s2_pass[1][0]``) selects between the recirculating and the injected
block at the input of unit 0 and drives a net of fanout 108 into the S-boxes
of ``u_ring.g_unit[0].u_round``, 15 cells deep, -91.3 ps at
``substituted_q[8]`` and 20 endpoints in all. The synthesis estimate, which
buffers that net, still meets the period with 17 ps to spare.

Checks
------

``make equivalence`` proved the two-unit netlist equal to the RTL with
``scan_en`` held at 0, in 27 s. The same job was seen to fail on a trial
netlist with one gate changed. ``make early`` on the two-unit netlist
passed the constraint checks in both modes (lock, sdc, constrained and
exceptions; 29,772 timed endpoints), with placement not applicable to a
netlist. Both checks passed again on the high-effort netlist of commit
5271cf8 (equivalence in 104 s, 29,894 timed endpoints).

Not run: layout of either netlist, hold, the clock tree, and any timing with
wires from a placement. The macros have a typical view only, and their paths
carry a 10% derate. The slack figures are estimates, and the five-unit netlist
is not kept for layout.
