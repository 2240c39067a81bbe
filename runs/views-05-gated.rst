Views 05: hand-off views of release 1.2, and the drop-in comparison
===================================================================

``make views views-check VARIANT=gated`` wrote the views of sign-off 11's
final database (route 07 after recovery, in the clean checkout of 0ab320f,
with the views scripts of Views 04; the same DEF and SPEF as release 1.2's
sign-off 12) into ``build/gated/flow/views`` and read each back. The first ``views-check`` failed:

.. code-block:: text

   views_ports: better: SS: fabric_rst_n setup reads 60.19 ps better at the top (802.95 ps) than in sign-off (742.76 ps), beyond its margin of 58.0 ps
   views_ports: better: TT: tx_tkeep[5] setup reads 0.01 ps better at the top (202.61 ps) than in sign-off (202.60 ps)
   views_ports: better: TT: tx_tkeep[9] setup reads 0.02 ps better at the top (206.34 ps) than in sign-off (206.32 ps)
   views_ports: FAIL, 0 unmatched, 3 better than sign-off beyond their margin

The fabric reset's excess is the fabric clock's latency, which the model
counts into the reset's recovery arc and sign-off leaves out. Release 1.2's
fabric tree is 7 ps longer than 1.0's, so its excess is 2.2 ps over the
margin that Views 04 took from releases 1.0 and 1.1. The margin is now the
largest excess of the three releases, rounded up to 0.5 ps as before (60.5
ps, ``doc/integration_margins.csv``). The two output pins differ by a
hundredth of a picosecond, the resolution at which both timers print, so a
difference under 0.05 ps now counts as rounding. With both changes the check
passed:

.. code-block:: text

   views_ports: PASS, 0 unmatched, 0 better than sign-off beyond their margin
   views-check: every view read back

Worst slack of each interface at the top against sign-off 11 at SS (ps), and
the most by which any single port of it reads better (positive) or worse:

.. list-table::
   :header-rows: 1

   * - interface
     - setup, top / sign-off
     - hold, top / sign-off
     - single port, setup / hold
   * - descriptors
     - 97.8 / 121.4
     - 62.7 / 67.3
     - -3.3 / +0.8 (within its margin)
   * - output stream
     - 37.1 / 43.8
     - 92.0 / 107.5
     - -2.3 / -2.6
   * - AHB-Lite and ``irq``
     - 545.2 / 546.5
     - 36.5 / 37.3
     - -0.3 / -0.0
   * - scan, functional mode
     - 154.0 / 158.2
     - 97.0 / 98.8
     - -0.8 / +0.2 (within its margin)

At TT and FF no port reads better than sign-off beyond its margin either; the
largest excesses are +0.4 ps (TT) and +1.3 ps (FF) of hold on descriptor
pins, both listed. ``make views-compare VARIANT=gated
VIEWS_REFERENCE_LEF=...`` compared the abstract with release 1.0's:

.. code-block:: text

   compare_abstracts: reference kasai_msg: CLASS BLOCK, ORIGIN not given, SIZE 73.71 BY 351.27, SYMMETRY not given
   compare_abstracts: reference kasai_msg: 327 pins, 428 pin shapes, supply pins VDD VSS
   compare_abstracts: obstructions not compared: reference 954 shapes, candidate 2417 shapes
   compare_abstracts: PASS, the candidate matches the reference

The reference LEF is the one ``make views`` wrote on the release build of
1ecdf7f. Not read back: nothing was routed to the block's pins at the top
level, no chip grid was built onto its M9 straps, the physical netlist was
not compared with the GDS by LVS, and the views of releases 1.0 and 1.1 were
not written again with the new margin (it only widens one row, which their
own runs in Views 04 pass).
