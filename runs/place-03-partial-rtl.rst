Place 03: the RTL without its context unit, placed freely
=========================================================

The context unit was not written yet, so this run synthesized every other unit
of the RTL with the project's synthesis script and the functional constraints,
and put a build-folder stand-in in place of ``sa_context``. The stand-in has the
unit's ports, the packet-number memory behind its wrapper, a stream table in
flops and a PN+1 loop, and nothing else of the unit. The constraints were the
functional ones with an input delay on the two reset pins (see place 02).

.. code-block:: text

   cells 58141, of them 13380 flops to swap for scan
   standard-cell area 8534.3 um2, with scan 9509.7 um2 (+975.4)
   core = 6364.8 + 9509.7 / 0.54 -> 69.228 x 346.140 um (23962.6 um2)
   band A: y  321.03 to  346.14 ( 25.11 um), cells   966.4 um2
   band B: y  241.65 to  321.03 ( 79.38 um), cells  2087.1 um2, macros  1790.2 um2
   band C: y  155.52 to  241.65 ( 86.13 um), cells  1434.3 um2, macros  2809.0 um2 (raised to fit its macros)
   band D: y    0.00 to  155.52 (155.52 um), cells  5021.9 um2, macros  1765.6 um2

Global placement had no region guides. Timing met at global placement, with
the worst core path inside the GHASH multiplier:

.. code-block:: text

   clock core_clk worst_setup_ps 24.8
      24.8 ps  depth 12  u_ghash to u_ghash  u_ghash.digit[14]$_DFFE_PP_/QN -> u_ghash.operand[108]$_DFFE_PP_/D
   tns_ps 0.0

The bands were not kept. The placer put most of the ring at the south end of
the die, below its round-key memories, and spread the frame builder from band D
into band B:

.. code-block:: text

   band A y 323.2 to 348.3 utilization 60.1%  u_ahb 100%  u_cdc 89%  u_regs 26%  u_expander 0%
   band B y 243.8 to 323.2 utilization 55.7%  u_context 26%  u_injector 48%  u_desc_slice 100%
   band C y 157.7 to 243.8 utilization 51.7%  u_ring 1%
   band D y 2.2 to 157.7 utilization 57.7%  u_ghash 100%  u_framer 46%  u_tx_slice 100%

That arrangement leaves the round-key buses and the ring's loop outside the
plan, and the clock plan counts on the bands. Place 04 therefore adds region
guides for the bands.
