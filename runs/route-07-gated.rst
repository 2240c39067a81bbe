Route 07: release 1.2, the memory clocks gated to their accesses
================================================================

Release 1.0 spends 22.0 mW of its 64.7 mW in the six SRAMs' clock pins, which
draw their Liberty energy on every edge whether or not the memory is accessed,
and four of the six memories are accessed in under 1% of the workload's cycles
(run record Power 01). The RTL variant ``KASAI_GATED_MACROS`` puts an ICG
(``macro_clock_gate``) in front of each memory clock pin, enabled by that
port's access. The packet-number write clock is enabled by the write
candidate that C1 and the access state hold in registers, not by the write
enable, which waits for the read data inside the one-cycle loop; on an
exhausted packet number the write clock pulses and the write enable stays low.
Everything else is release 1.0's RTL, constraints, floorplan, bands and pins.

``make final VARIANT=gated FLOW_THREADS=8`` built it in ``build/gated``, then
``make recover``. Synthesis gave 55,677 cells (release 1.0: 55,630), with 98
clock gates, seven of them the new memory gates.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route 04 (release 1.0)
     - route 07
   * - placement, before / after repair (ps)
     - -86.6 / +41.8
     - -137.0 / +36.1
   * - core_clk latency, skew at the tree (ps)
     - 431.7 to 453.4, 21.7
     - 429.4 to 448.0, 18.7
   * - hold buffers (tree repair, ECO func, ECO shift)
     - 3,987, 1,319, not recorded
     - 3,639 (+46 in shift), 1,355, 1,269
   * - global route overflow
     - 0
     - 0 (33.4% of the routing resource used)
   * - ECO report, func setup / hold (ps)
     - +31.6 / +10.4
     - +41.4 / +10.9
   * - closed database, sign-off's setup at SS / hold at FF (ps)
     - +31.6 / +10.4 (sign-off 04)
     - +41.9 / +10.9
   * - closed leakage (mW)
     - 0.809140
     - 0.800498

The worst path after placement repair is the GHASH operand loop (+36.1 ps),
as in release 1.0. The tree builder put each memory gate on the register tree
like the 91 gates of release 1.0, and balanced the single macro clock pin
below it with the other sinks. The closed figures are sign-off's own, from
``signoff run ... -D database=final --only power,slack,electrical,clocks``
(slack, electrical and clocks passed; power 48.746 mW, leakage 0.800498 mW).
That leakage is the goal of release 1.2 (``signoff/goals_gated.toml``).

Risk classes
------------

Worst setup slack at SS of each class of the specification, and of the new
memory clock gate enables, timed with propagated clocks on the routed
databases (``make risk-report VARIANT=gated RISK_STAGE=...``), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - closed
     - recovered
   * - S-box depth
     - +52.6
     - +50.0
     - +5.0
   * - MixColumns
     - +167.1
     - +144.8
     - +142.7
   * - state loop between the round units
     - +52.6
     - +57.7
     - +5.1
   * - round-key read
     - +344.2
     - +311.1
     - +311.1
   * - H into GHASH
     - +129.1
     - +62.6
     - +11.2
   * - PN loop
     - +56.0
     - +41.4
     - +5.2
   * - input ports
     - +194.0
     - +75.4
     - +44.2
   * - output ports
     - +101.9
     - +80.8
     - +8.8
   * - PN write clock gate enable
     - +287.7
     - +140.5
     - +141.1
   * - every memory clock gate enable
     - +169.6
     - +83.0
     - +6.5

The worst gate enable is the packet-number read gate's, from the C0 stream
register through the stream table's enable and length compare. The write
gate's enable comes from registers through one multiplexer and keeps 140 ps
after the tree, where a gate enabled by the write enable itself would have
had the PN loop's margin less the gate's earlier clock. Recovery takes every
class down to its floor of 5 ps where it can swap cells, as in releases 1.0
and 1.1.

Not judged here
---------------

Hold at each macro input and the clock arrival at each memory clock pin are in
the clock report and sign-off of the recovered database (sign-off 11). The
placement was judged at SS with ideal clocks, as for every earlier placement.
