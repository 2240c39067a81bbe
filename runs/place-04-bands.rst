Place 04: the same netlist with band region guides
==================================================

Each band became a placement region holding the cells of its units, found by
the unit prefix of their names. Global placement closes a region to every
other cell, so the regions stop 1.08 um short of the core edges and of each
other, and the port buffers and tie cells go into those channels. The regions
are removed after global placement, so that repair and legalization are free.

Every unit now keeps its registers in its band, and the timing at global
placement shows each bus that the RTL sends across a band in one cycle:

.. code-block:: text

   clock core_clk worst_setup_ps -283.5
     -283.5 ps  depth  7  u_framer to u_regs    u_framer.u_sci_table.g_entry[1].entry_q[16]$_DFF_P_/QN -> u_regs.read_data[16]$_DFFE_PP_/D
     -227.3 ps  depth 10  u_framer to u_regs    u_framer.template_access_rdata[28]$_DFFE_PP_/QN -> u_regs.read_data[28]$_DFFE_PP_/D
     -148.8 ps  depth  6  u_injector to u_framer  u_injector.p1_frame[57]$_DFFE_PP_/QN -> u_framer.u_frame_fifo.g_entry[3].entry_q[57]$_DFF_P_/D
   tns_ps -13093.4
   failing_endpoints 198
     u_cdc to u_framer              31 endpoints, worst   -82.5 ps
     u_core_reset to u_framer        1 endpoints, worst   -23.3 ps
     u_core_reset to u_injector      1 endpoints, worst   -11.4 ps
     u_core_reset to u_ring          1 endpoints, worst    -0.7 ps
     u_framer to u_framer            6 endpoints, worst   -30.3 ps
     u_framer to u_regs             30 endpoints, worst  -283.5 ps
     u_ghash to u_ghash             11 endpoints, worst   -56.3 ps
     u_injector to u_context         2 endpoints, worst   -86.3 ps
     u_injector to u_framer         24 endpoints, worst  -148.8 ps
     u_injector to u_injector       47 endpoints, worst   -60.3 ps
     u_injector to u_ring            9 endpoints, worst   -82.6 ps
     u_regs to u_framer             32 endpoints, worst  -116.1 ps
     u_ring to u_framer              2 endpoints, worst   -95.3 ps
     u_ring to u_ring                1 endpoints, worst   -31.1 ps
   band A y 323.2 to 348.3 utilization 61.0%  u_ahb 100%  u_cdc 100%  u_regs 100%  u_expander 100%
   band B y 243.8 to 323.2 utilization 60.3%  u_context 100%  u_injector 100%  u_desc_slice 100%
   band C y 157.7 to 243.8 utilization 47.7%  u_ring 100%
   band D y 2.2 to 157.7 utilization 60.3%  u_ghash 100%  u_framer 100%  u_tx_slice 100%

The largest misses are paths that run from band D to band A or from band B to
band D within one cycle: the SCI table and template read data into the register
decode, register writes into the SCI table and template, the frame FIFO push
from the injector, and the H memory, which the injector drives from band B
while it sits in band D. Each needs a register stage at the far end in the RTL,
as the plan asks for every long bus between bands. The placement cannot shorten
them without leaving the bands. The failing endpoint count is taken from the
slow corner only.

.. list-table::
   :header-rows: 1

   * - figure
     - place 03, no guides
     - place 04, band guides
   * - worst core_clk setup (ps)
     - 24.8
     - -283.5
   * - TNS (ps)
     - 0.0
     - -13,093.4
   * - failing endpoints
     - 0
     - 198
   * - registers of each unit in its band
     - 0% to 100%
     - 100%
   * - global placement overflow
     - 0.0995
     - 0.0974
   * - band C utilization
     - 51.7%
     - 47.7%
   * - flow time, floorplan to picture, 4 threads
     - 1 min 33 s
     - 2 min 18 s
   * - placement check
     - passed
     - passed

The band guides stay in the flow, because the plan's clock tree and macro
buses rest on them, and the paths above go to the RTL. The target of -43 ps at
global placement is missed until then. The context unit is a stand-in here, so
its own paths (the one-cycle packet-number loop among them) are not judged.
Hold, the clock tree, routing and IR drop were not run.
