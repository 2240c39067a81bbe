Sign-off 01: first whole run on the routed block
================================================

The first whole sign-off run read the routed block of route 01 (RTL of commit
c3bacf3, 55,715 cells), in both modes at SS, TT and FF. Twenty-two checks
passed, among them slack in every mode and corner, clocks, electrical, routing,
DRC, LVS, equivalence, bench, coverage and mutants. Seven failed.

.. code-block:: text

   FAIL  structure    fail unread_input: 15 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 87 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VDD: 4.4067 % (at most 2), 30.8 mV at u_context.u_pn_memory.u_macro
                      fail drop/VSS: 3.1276 % (at most 2), 21.9 mV at u_context.u_pn_memory.u_macro
   FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  gatesim      fail synth/test=traffic,seed=1: ... tx_tkeep 0xde71 is not contiguous from bit 0
   FAIL  rtl          fail registers: 1 of 13873 registers' next states differ from the RTL: u_regs.read_data[2]
   ERROR record       runs/signoff.csv has no row for kasai_msg

Causes and fixes
----------------

* structure: the reserved descriptor bits 31:18 and ``HTRANS[0]`` are read by
  nothing, by design. They are listed under ``[[allow]]`` with their reasons.
* crossings: the register handshake, the interrupt, the core's reset state and
  the two reset pins had no entry. Each now has its scheme (reset,
  synchroniser, qualified for the held fields) and reason. A partial run then
  passed 10 of 10 items.
* sdc: the scan ports carry a delay in functional mode that no locked entry
  names. The configuration gives them the budgets that the constraints use.
* gatesim: the bench took beats while the core reset was still asserted, so
  from a random start it judged a random ``tx_tkeep`` at cycle 2. It now judges
  no beat while the reset is asserted. A second partial run then failed only
  the traffic runs, which read packet numbers that software never wrote and
  found the memory's random power-up contents. The bench no longer judges
  those entries.
* rtl: the layout was older than commit 9bbd682, which changed the done bit of
  ``INSTALL_STATUS``. The next layout is built from the current RTL.
* ir: the packet-number register file drew its current through one M7 strap
  and a few cuts. Route 02 added a grid over each macro and halved the pitch of
  M6 to M9 (see ``route-02-grid-ir.rst``): 1.25% and 1.12%.
* record: written by the next whole run with ``--record``.

The mutant check passed with three survivors. Two now fail the bench's install
run. The third, a reset value in the plaintext former that no port shows, is
listed in ``tb/README.rst``.
