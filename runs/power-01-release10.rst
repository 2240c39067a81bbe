Power 01: release 1.0 at the workload, by unit and by kind
==========================================================

Release 1.0 draws 64.675 mW at TT on the bench's sustained workload
(``test=workload,seed=9``), by the power check of sign-off 06, the release
sign-off on a clean checkout of commit 1ecdf7f. Release 1.2 must draw at most
55.0 mW. ``scripts/power_breakdown.py`` split that run's per-instance table by
unit and by kind, reading the run's activity beside it and the kit's Liberty
views of the four macros, with ``RELEASE`` the release build's clone of
1ecdf7f::

   make power-breakdown POWER_TABLE=$RELEASE/build/signoff/kasai_msg/power/instances.tsv \
       POWER_REPORT=$RELEASE/build/signoff/kasai_msg/report.json

The SRAM figures are estimates, since the macros have abstract, typical-only
views. The table's 139,512 instances sum to 46.675 mW. With the specification's
3 mW for each of the six SRAMs, which sign-off adds beside the table, the
total is 64.675 mW, equal to the run's ``power_mw`` within 1 uW. Its internal,
switching and leakage sums agree with the report as well, and so do sign-off's
own macro, clock, sequential and combinational groups:

.. code-block:: text

   power_mw                     64.675  64.675      -0.000      checked
   internal_power_mw            36.314  36.314      +0.000      checked
   switching_power_mw            9.576   9.576      +0.000      checked
   leakage_power_mw              0.785   0.785      +0.000      checked
   clock_power_mw                4.640   4.640      +0.000  not checked

Power by unit, in mW. Clock tree cells and repair buffers placed at the top
level are rows of their own.

==========================  ======  ========  =========  =======  ==========  ======  =====
unit                         cells  internal  switching  leakage  SRAM adder   total      %
==========================  ======  ========  =========  =======  ==========  ======  =====
u_ring                       11805     8.875      2.837    0.259       6.000  17.971   27.8
u_injector                    4167     7.325      0.020    0.259       6.000  13.604   21.0
u_framer                     15224     6.896      0.290    0.132       3.000  10.318   16.0
u_context                     5577     7.145      0.039    0.130       3.000  10.314   15.9
clock tree (top level)         973     1.654      2.947    0.001       0.000   4.601    7.1
u_ghash                      10566     2.144      1.290    0.002       0.000   3.436    5.3
repair buffers (top level)   13908     0.262      1.930    0.002       0.000   2.194    3.4
u_regs                        2786     0.961      0.001    0.001       0.000   0.963    1.5
u_tx_slice                     767     0.436      0.033    0.000       0.000   0.469    0.7
u_expander                    1806     0.245      0.001    0.000       0.000   0.246    0.4
other top-level cells         1922     0.036      0.181    0.000       0.000   0.217    0.3
u_desc_slice                   227     0.153      0.005    0.000       0.000   0.158    0.2
u_cdc                          393     0.152      0.000    0.000       0.000   0.152    0.2
u_ahb                          129     0.025      0.000    0.000       0.000   0.025    0.0
u_core_reset                     6     0.004      0.000    0.000       0.000   0.004    0.0
u_fabric_reset                   6     0.001      0.000    0.000       0.000   0.001    0.0
fill, decap and tap          69250     0.000      0.000    0.000       0.000   0.000    0.0
total                       139512    36.314      9.576    0.785      18.000  64.675  100.0
==========================  ======  ========  =========  =======  ==========  ======  =====

Power by kind, in mW. Macro access is the macros' internal power less their
clock pins, with their switching power.

===================  ======  =====
kind                     mW      %
===================  ======  =====
macro clock pins     22.049   34.1
macro access          0.162    0.3
macro leakage         0.773    1.2
SRAM adder           18.000   27.8
clock tree            4.640    7.2
flops                 9.890   15.3
combinational         9.160   14.2
fill, decap and tap   0.000    0.0
total                64.675  100.0
===================  ======  =====

The matrix of unit by kind is in ``build/power/breakdown.rst`` of the run.

SRAM clocks
-----------

The largest share is the macros' clock pins. In each of the four views
(``fakeram_256x128``, ``fakeram7_64x256``, ``fakeram7_128x64`` and
``fakeregfile_64x64``) a clock pin has one ``internal_power`` group whose
``rise_power`` and ``fall_power`` are both 1.345 at either slew index, in the
library's pF times V squared. A macro therefore draws 1.345 pJ on every edge
of its clock, rise or fall, whether or not it is enabled, and 2.69 pJ a cycle
when idle. The register file has a read and a write clock and draws 5.38 pJ
a cycle. An access adds only 0.013 pJ for each edge on an input pin (enables,
address and data) and the switching of the read data. The workload runs
``core_clk`` at 0.854 ns, so each clock pin toggles at 1.1710 GHz and draws
3.150 mW. The wrappers (``rtl/sram_*.sv``) pass ``core_clk`` to the macro
unchanged and mask only the enables with ``scan_en``.

=====================================  ====  =========  =======  ======  ======  =============  ===============
instance                                pin  clock GHz  pJ/edge      mW  enable  enable high %  saving if gated
=====================================  ====  =========  =======  ======  ======  =============  ===============
``u_context.u_pn_memory.u_macro``      rclk     1.1710    1.345   3.150  ren_in           0.23            3.143
``u_context.u_pn_memory.u_macro``      wclk     1.1710    1.345   3.150  wen_in           0.25            3.142
``u_framer.u_template.u_macro``         clk     1.1710    1.345   3.150   ce_in           0.62            3.130
``u_injector.u_h_memory.u_macro``       clk     1.1710    1.345   3.150   ce_in           0.49            3.134
``u_injector.u_key_memory.u_macro``     clk     1.1710    1.345   3.150   ce_in           0.26            3.142
``u_ring.g_memory[0].u_sram.u_macro``   clk     1.1710    1.345   3.150   ce_in          89.75            0.323
``u_ring.g_memory[1].u_sram.u_macro``   clk     1.1710    1.345   3.150   ce_in          89.75            0.323
total                                                            22.049                                  16.337
=====================================  ====  =========  =======  ======  ======  =============  ===============

The enable columns are the probability of the enable pin in the activity. The
two round-key memories are enabled 89.75% of the time, because each round
unit reads a round key for every round of the blocks that fill the ring at
the workload's 30.48 Gb/s. The other four are enabled less than 1% of the
time. The key memory is read once for each frame or H request that the
injector issues (``p0_issue``), the H memory in two halves for each frame,
the template memory while a header is formed, and the packet-number memory once for each accepted descriptor
(``c0_accept``) and written once for each pushed frame (``c1_push``). Gated to
its enable, a clock pin would toggle only in the enabled cycles. The seven
pins would then save 16.337 mW and leave the block at 48.338 mW. What they
would still draw is almost all in the two round-key memories, which are busy.

The SRAM adder of 18.0 mW is the specification's fixed estimate of 3 mW for
each SRAM. Sign-off adds it whatever the activity, so no gating reduces it.

Flops, clock tree and logic
---------------------------

The 13,873 flops draw 9.890 mW. Of them, 6,001 are clocked every
``core_clk`` cycle and 114 every ``fabric_clk`` cycle. The other 7,758 sit
below the units' clock gates (the FIFOs and queues, the stream table and the
SCI table).
Every flop of ``u_ring``, ``u_regs``, ``u_tx_slice``, ``u_expander`` and
``u_desc_slice`` is clocked every cycle, as are 2,258 of ``u_framer``'s. An
ungated flop whose data never toggles still draws 1.416 uW, the median of
820 such flops on ``core_clk``. Summed over the ungated flops, this
clock-driven part is 8.300 mW. That bounds what gating them could save.

=====================  =====  ====================  ======================  =====  =====  ========
unit                   flops  every core_clk cycle  every fabric_clk cycle  gated     mW  floor mW
=====================  =====  ====================  ======================  =====  =====  ========
u_ring                   579                   579                       0      0  1.446     0.817
u_injector              1858                   724                       0   1134  1.019     0.956
u_framer                6242                  2258                       0   3984  3.594     3.070
u_context               2053                   565                       0   1488  0.827     0.795
u_ghash                 1650                   498                       0   1152  1.007     0.688
u_regs                   686                   686                       0      0  0.961     0.961
u_tx_slice               306                   306                       0      0  0.440     0.422
u_expander               175                   175                       0      0  0.245     0.244
other top-level cells     10                    10                       0      0  0.014     0.014
u_desc_slice             110                   110                       0      0  0.155     0.149
u_cdc                    147                    87                      60      0  0.152     0.152
u_ahb                     51                     0                      51      0  0.025     0.025
u_core_reset               3                     3                       0      0  0.004     0.004
u_fabric_reset             3                     0                       3      0  0.001     0.001
total                  13873                  6001                     114   7758  9.890     8.300
=====================  =====  ====================  ======================  =====  =====  ========

The best candidates are the flops that change seldom. ``u_regs`` (0.961 mW)
changes only on a software access, and AHB is selected 1% of the time. The
output stream carries a beat in 18% of the cycles, so the registers that hold
beats in the framer and the output slice are idle most of the time. Which of
the framer's 2,258 ungated flops those are was not worked out. The ring's
flops carry a block in nine cycles of ten and would save little.

.. code-block:: text

   set "::so::activity(ahb_hsel)" {8.38086e+06 0.0104761}
   set "::so::activity(tx_tvalid)" {4.12118e+08 0.183238}

The clock tree draws 4.640 mW. Of that, 4.501 mW is the 355 buffers and
inverters whose input runs at the full ``core_clk`` rate, which drive the
ungated flops, the 91 clock gates and the macros. The 610 tree cells below
clock gates draw 0.065 mW. A gate at each macro's clock pin leaves the tree
above it as it is. Only gates that take whole groups of flops off the tree
near its root would reduce the 4.5 mW.

Combinational logic draws 9.160 mW: 3.809 mW in ``u_ring`` (the AES rounds),
2.425 mW in ``u_ghash`` and 2.194 mW in the top-level repair buffers, 1.930 mW
of which is the switching of the nets that they drive. This is data activity,
which clock gating does not remove.

===============================  ===========  ====================================
share                            release 1.0  could save if gated
===============================  ===========  ====================================
macro clock pins                 22.049       16.337, to their enables
SRAM adder                       18.000       none, fixed by the specification
flops                            9.890        at most 8.300, on the ungated flops
combinational                    9.160        none by clock gating
clock tree                       4.640        part of 4.501, by gates near the root
macro leakage                    0.773        none
macro access                     0.162        none
total                            64.675       48.338 with the SRAM clocks gated
===============================  ===========  ====================================

Gating the six SRAMs' clocks alone would bring the block to 48.338 mW, under
the 55.0 mW goal of release 1.2, if the gated build's own sign-off confirms
it.

Not checked
-----------

* The macros' views are abstract and typical only, so every SRAM figure is an
  estimate. They charge both edges alike, and an idle cycle like an access.
* The savings are ideal. They leave out the clock gates' own power, their
  enable logic, the timing of the enables and any change of the tree. No
  table of the gated build was read here.
* The activity comes from a run without cell delays, so glitch power is left
  out, as sign-off's power check notes.
* The flops' floor is a median over idle ``SDFHx1`` flops and an upper bound.
  How many ungated flops could in fact be gated, and how often, was not worked
  out.
* Tree cells are found by their names (``clkbuf_``, ``clock_trunk_``,
  ``clock_branch_``, ``clkload``) and by their clock gate cells. Here they
  match sign-off's clock group (4.640 mW), but a buffer on a clock net under
  another name would be counted as combinational.
