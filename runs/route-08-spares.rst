Route 08: release 1.3, with the spares and the ECO reserve
==========================================================

``make recover VARIANT=spares FLOW_THREADS=8`` on the placement of Place 10,
run 3, twice. The first route had no reserve for ECOs; the ECO rehearsal on
it (run record ECO 01, attempt 1) found the register read data 85 ps short of
what one spare gate and its wires cost at SS, and the second route adds the
reserve of ``constraints/eco_reserve.sdc``: a setup uncertainty of 125 ps
instead of 25 ps at the clock pins of the 32 ``u_regs.read_data`` flops and of
``u_cdc.irq_core``, in the layout's constraints only. Sign-off and the
hand-off views read ``constraints/func.sdc`` alone.

.. list-table::
   :header-rows: 1

   * - figure
     - route 07 (release 1.2)
     - route 08, no reserve
     - route 08, with the reserve
   * - placement repair, worst setup (ps)
     - +36.1
     - not recorded
     - +43.6
   * - core_clk tree, latency and skew (ps)
     - 429.4 to 448.0, 18.7
     - not recorded
     - 426.4 to 437.1, 10.7
   * - global route overflow, tightest gcells
     - 0, 114%
     - 0, 117%
     - 0, 117%
   * - ECO report, func setup / hold (ps)
     - +41.4 / +10.9
     - +35.8 / +11.6
     - +39.0 / +11.5 (under the reserve)
   * - register read data after recovery (ps, sign-off's constraints)
     - not a class
     - +35.8
     - +160.1
   * - closed leakage, sign-off's power check (mW)
     - 0.800498
     - 0.8029314
     - 0.8151162
   * - swaps in recovery
     - 4,066
     - 4,436
     - 6,246

The reserve costs leakage: to keep 100 ps more on the read data, closure
sized the long template-to-register read path and its neighbours up, and the
closed database's cell leakage at TT rose from 39.4 to 54.7 uW (SLVT 2.44% to
3.86%). Recovery takes most of it back (16.6 uW, SLVT 0.24%). The goal of
release 1.3 is the closed leakage of the route with the reserve, 0.815117 mW
(``signoff/goals_spares.toml``).

Recovery
--------

The recovery floors are 5 ps, and 60 ps at every end in ``u_regs`` and at
``u_cdc.irq_core`` (``RECOVER_ECO_ENDS``, ``RECOVER_ECO_MARGIN``), or the
closed slack where that is less; at the read data and ``irq_core`` the
reserve of the layout's constraints holds 100 ps more.

.. code-block:: text

   closed database, final session: worst setup 39.0 ps, worst hold 11.5 ps
   ECO-prone ends (u_regs.* u_cdc.irq_core*): setup floor 60.0 ps, or the closed slack where that is less
   swaps: 6246   SL to L: 1215   SL to R: 1350   L to R: 3681
   cell leakage at TT by the list: 54.669 uW closed, 16.629 uW recovered
   recovered, func mode: worst setup 5.0 ps, worst hold 11.5 ps
   ends under their floor: 0; pins newly over a slew or capacitance limit: 0, 0 with the scan constants lifted
   layout against the closed database: 0 cells moved, 0 added, 0 removed, 0 with another outline or other pins, 0 nets with other connections or wires

.. list-table::
   :header-rows: 1

   * - flavour
     - closed, cells (share)
     - recovered, cells (share)
   * - SLVT
     - 2,735 (3.86%)
     - 170 (0.24%)
   * - LVT
     - 4,503 (6.35%)
     - 2,037 (2.87%)
   * - RVT
     - 63,622 (89.79%)
     - 68,653 (96.89%)

Risk classes (ps, SS, sign-off's constraints, ``make risk-report``)
-------------------------------------------------------------------

From the clean checkout's build of sign-off 13 (placed, closed and recovered
databases of route 08 with the reserve).

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - closed
     - recovered
   * - S-box
     - +47.5
     - +59.9
     - +5.1
   * - state loop
     - +47.5
     - +70.1
     - +5.1
   * - MixColumns
     - +196.5
     - +116.8
     - +68.0
   * - round-key read
     - +352.1
     - +328.5
     - +328.5
   * - H into GHASH
     - +107.6
     - +111.4
     - +9.8
   * - PN loop
     - +50.6
     - +49.0
     - +5.2
   * - input ports
     - +178.8
     - +61.3
     - +30.7
   * - output ports
     - +120.0
     - +90.7
     - -4.4 (see below)
   * - PN write gate
     - +243.0
     - +216.9
     - +70.0
   * - memory gate enables
     - +166.4
     - +91.5
     - +6.4
   * - register read data (ECO-prone)
     - +93.4
     - +165.4
     - +160.1
   * - interrupt request into ``u_cdc.irq_core`` (ECO-prone)
     - +351.0
     - +326.3
     - +307.9
   * - register decode, address registers to ``u_regs`` (ECO-prone)
     - +146.6
     - +122.1
     - +63.1

The first run of the report in the work build set the flow's constraints on
its command line, which made the flow place again (the report now reads
sign-off's constraints through ``RISK_SDC``); the figures above are the clean
build's.

The output-port class of the project's risk report reads -4.4 ps at
``tx_tdata[6]``: the report times the port against a register near the
registers' mean arrival, chosen by sign-off's SDC helper, and that register
differs by session. Sign-off's own port check, which times each port against
the mean arrival itself, passed on this layout (Sign-off 13).
