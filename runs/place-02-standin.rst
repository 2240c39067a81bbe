Place 02: stand-in netlist through detailed placement
=====================================================

This run took the stand-in netlist through the floorplan, the scan swap,
global placement, chain stitching, the scan_en tree, repair and detailed
placement in 1 minute 46 seconds on 4 threads, with the picture included. With
the project's functional constraints unchanged, the flow stopped after global
placement on two unconstrained endpoints:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_core_reset.shift[0]$_DFF_P_/D
     u_fabric_reset.shift[0]$_DFF_P_/D

These are the first stages of the reset synchronizers. The reset pins carry a
``set_max_delay`` but no input delay, so no path into the first stage is timed.
The real ``reset_sync`` samples the pin in the same way, so the real netlist
will stop there too. The constraints need an input delay on ``core_rst_n`` and
``fabric_rst_n`` (its own clock, 0 ps) for the bound to apply. This run used a
build-folder copy of the functional constraints with those two lines added,
and the flow then went through. The functional constraints have since gained
the same two input delays.

.. code-block:: text

   clock core_clk worst_setup_ps -51.2
     -51.2 ps  depth 17  u_ring to u_ring  u_ring.u_glue.cur0[240]$_SDFF_PP0_/QN -> u_ring.u_glue.u_pipe0.st[0].u_mix.q[125]$_DFF_P_/D
   clock fabric_clk worst_setup_ps 485.2
   tns_ps -174.2
   band A y 317.8 to 352.4 utilization 59.0%  u_ahb 100%  u_cdc 100%  u_regs 100%  u_expander 13%
   band B y 224.9 to 317.8 utilization 55.9%  u_context 78%  u_injector 84%  u_desc_slice 73%
   band C y 123.4 to 224.9 utilization 52.9%  u_ring 85%
   band D y 2.2 to 123.4 utilization 56.5%  u_ghash 98%  u_framer 100%  u_tx_slice 100%

The unit shares count registers only, since flat synthesis leaves the names of
the other cells without their unit. Without region guides, every unit but the
expander kept most of its registers in its band. The stand-in expander feeds
the injector directly, so it drifted into band B. The real expander writes the
key memory (band B) and both round-key memories (band C), so the same may
happen there. No region guide was added for it, because that drift shortens
its wires.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 16,583 (chains 0 to 6: 2,278, 2,278, 2,278, 2,278, 2,278, 2,278, 2,277 on core_clk; chain 7: 638 on fabric_clk)
   * - scan_en tree
     - 696 + 30 + 2 buffers
   * - utilization at the floorplan, with taps
     - 54.6%
   * - global placement overflow
     - 0.099
   * - trial global route
     - 0 overflow, 17.7% of the M2 to M7 tracks used, tightest spot 87% at the key memory's pins
   * - placement check
     - passed

The trial global route was a separate session on the placed DEF and is not
part of the flow. The slack of the stand-in means nothing for the RTL, so the
target of -43 ps at global placement is still unjudged. Hold, the clock tree,
routing and IR drop were not run.
