Power 02: release 1.2 at the workload, before and after the memory gates
========================================================================

Release 1.2 draws 48.656 mW at TT on the bench's workload by the power check
of sign-off 11 (``make signoff VARIANT=gated`` on a clean checkout of
0ab320f), against release 1.0's 64.675 mW in sign-off 06 (run record Power
01). The goal is 55.0 mW. The activity, the corner, the workload and the
specification's 3 mW for each SRAM are the same in both runs. The tables come
from ``make power-breakdown`` on each run's instance table and report.

By kind, in mW:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0 (sign-off 06)
     - release 1.2 (sign-off 11)
     - change
   * - macro clock pins
     - 22.049
     - 5.712
     - -16.337
   * - macro access
     - 0.162
     - 0.162
     - 0.000
   * - macro leakage
     - 0.773
     - 0.773
     - 0.000
   * - SRAM adder (3 mW each)
     - 18.000
     - 18.000
     - 0.000
   * - clock tree, clock gates included
     - 4.640
     - 4.962
     - +0.322
   * - flops
     - 9.890
     - 9.870
     - -0.020
   * - combinational, repair buffers included
     - 9.160
     - 9.176
     - +0.016
   * - total
     - 64.675
     - 48.656
     - -16.019 (-24.8%)

By unit, in mW (the SRAM adder is counted in the unit that holds the SRAM):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.2
   * - ``u_ring``
     - 17.971
     - 17.319
   * - ``u_injector``
     - 13.604
     - 7.327
   * - ``u_framer``
     - 10.318
     - 7.209
   * - ``u_context``
     - 10.314
     - 4.032
   * - clock tree at the top level
     - 4.601
     - 4.917
   * - ``u_ghash``
     - 3.436
     - 3.432
   * - repair buffers at the top level
     - 2.194
     - 2.184
   * - ``u_regs``
     - 0.963
     - 0.963
   * - the rest
     - 1.274
     - 1.273

Each gated memory
-----------------

The memory gates take the saving that Power 01 gave them: the clock pins of
the key, H, template and packet-number memories now toggle only in their
accessed cycles, 0.26% to 0.62% of them, and the two round-key memories' in
89.75%. Each of the four idle memories now draws its 3 mW, 0.129 mW of
leakage, and 0.008 to 0.020 mW for its clock in the cycles that access it,
as P3 of the review asks the instance table to show:

.. code-block:: text

   instance                          cell               internal  switching  leakage  total (mW, without the 3 mW)
   u_context.u_pn_memory.u_macro     fakeregfile_64x64  0.0152    0.0000     0.1289   0.1442
   u_framer.u_template.u_macro       fakeram_256x128    0.0196    0.0008     0.1289   0.1493
   u_injector.u_h_memory.u_macro     fakeram7_128x64    0.0156    0.0013     0.1289   0.1457
   u_injector.u_key_memory.u_macro   fakeram7_64x256    0.0082    0.0003     0.1289   0.1374
   u_ring.g_memory[0].u_sram.u_macro fakeram_256x128    2.8272    0.0939     0.1289   3.0501
   u_ring.g_memory[1].u_sram.u_macro fakeram_256x128    2.8272    0.0654     0.1289   3.0215

The seven ICGs draw 0.4 uW each on the idle memories and 2.5 uW on the
round-key memories. The clock tree grew by 0.322 mW: the gates sit where the
memory clock pins were, and the tree builder added 35 buffers over release
1.0's (1,008 cells against 973). Flops and logic are within 0.02 mW of
release 1.0's, as expected of an RTL that changed nothing else.

What remains
------------

Of the 48.656 mW, 18.0 mW is the specification's fixed estimate for the SRAMs
and 5.65 mW the two round-key memories, which the ring reads in nine cycles of
ten at the workload's 30.48 Gb/s. The logic's 9.18 mW is data activity,
mostly the ring's rounds (3.83 mW) and GHASH (2.42 mW), and the repair
buffers on hold paths (2.18 mW). The clock tree takes 4.96 mW, nearly all in
its buffers at the full ``core_clk`` rate. The flops take 9.87 mW.

The flops that are clocked in every cycle and hold in most of them are the
only further saving that clock gating could take. By this table the wide
banks that load in well under one cycle in ten are the register block's key,
salt, SSCI and template staging (0.49 mW), the key expander's round key and
S-box register (0.22 mW), the injector's next-frame IV and key words and its
H register (0.33 mW), and the framer's template read data (0.18 mW): about
1.2 mW in all, before the gates' own power. The pipelines of the ring, GHASH
and the plaintext former carry valid data in most cycles at this workload, so
gates there would save little. Those banks were not gated in this release.
The register block and the key expander have no scan enable at their ports,
so their gates would change two units' ports as well as their registers, and
each gated bank needs an assertion and a failing run of its own. Against a
target that is met by 6.3 mW, that is left to a later release.

The port registers (``u_desc_slice``, ``u_tx_slice``, and AHB in the fabric
domain) stay ungated, since the chip clocks its neighbours against their mean
arrival.

Not checked
-----------

The SRAM views are typical only, so every SRAM figure is an estimate, and
glitch power is left out, since the activity comes from a run without cell
delays. The column "saving if gated" of ``build/gated/power/breakdown.rst``
assumes an ungated pin, so on release 1.2's table it counts the round-key
memories' remaining idle cycles again (0.290 mW each) and says nothing new.
