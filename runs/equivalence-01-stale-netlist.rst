Equivalence 01: no answer on a netlist older than the RTL
=========================================================

The equivalence job of the CI target gave no answer on the placed netlist of
route 01 (928 s), on a placement repaired by sizing and buffering alone
(925 s) and on the synthesized netlist itself (952 s). Each run reported 40
registers of the RTL without a partner in the netlist, and these were first
taken for bits of ``u_framer.u_former.payload_previous`` that synthesis had
dropped against its register policy.

Cause
-----

The synthesized netlist was written before the last register decode change
(9bbd682, the done bit of ``INSTALL_STATUS`` shows in the cycle that busy
falls), and the reference was read from the sources after it. The netlist
therefore differs from the RTL at ``ahb_hrdata``, and on the placed netlist
the job named the ``u_ahb.hrdata`` registers and their data gates as
suspects. It found no trace within its budget and so gave no answer rather
than a difference.

The same netlist was proved equal to the RTL of the commit before that change
(8b5e517) in 24 s, and a new synthesis of the current sources was proved
equal in 28 s with the job unchanged.

The 40 registers are not the cause. Passing runs report them too (14,004
register bits in the reference, 13,964 in the netlist). They are
``u_framer.u_former.payload_previous[7:0]`` and
``u_framer.u_aligner.previous[127:96]``, on which no output depends, and the
keep policy of synthesis removes registers that nothing reads.

Fix
---

Neither the synthesis script nor the job file changed. The CI target now refuses a
netlist that is older than any source file before it writes the reference, so
a stale netlist fails at once with the names of the newer sources in place of
a run that spends the whole budget. It was seen to refuse the synthesized
netlist of route 01 (older than ``rtl/core_regs.sv`` and
``rtl/sa_context.sv``).

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - verdict
     - time
   * - placed, route 01
     - current
     - no answer (exit 2)
     - 928 s
   * - synthesized, route 01
     - current
     - no answer (exit 2)
     - 952 s
   * - synthesized, route 01
     - 8b5e517
     - equivalent (exit 0)
     - 24 s
   * - synthesized anew
     - current
     - equivalent (exit 0)
     - 28 s
   * - placed, from a clean build folder
     - current
     - equivalent (exit 0)
     - 22 s of proof, 3 min 4 s for synthesis, placement and proof
   * - synthesized anew, the inverter before ``ahb_hrdata[3]`` made a buffer
     - current
     - difference at ``ahb_hrdata[3]`` (exit 1)
     - 212 s
   * - synthesized anew, the NOR2 before the ``irq`` register made an OR2
     - current
     - difference at ``irq`` (exit 1)
     - 176 s
   * - synthesized anew, a NAND2 of the beat aligner made a NOR2
     - current
     - difference at ``tx_tdata[30]`` (exit 1)
     - 414 s

The new synthesis has 55,630 standard cells (117 buffers, 2 ties, 13,873
flops), 0.4% more than the 55,401 of the high-effort netlist in the
synthesis record, with 8,550.0 um2 of cell area.

Each changed netlist was found different, but only after 176 to 414 s of a
600 s budget, against under 30 s for a pass. A fault deeper in the design can
still end as no answer within the job's budget of 1,200 s, which fails too.

Not run
-------

The routed netlist and the ECO's netlist of route 01 were not proved, and the
placement of the clean build was not judged beyond its proof. The check
compares file times, so it also refuses a netlist after a source file is
touched without an edit.
