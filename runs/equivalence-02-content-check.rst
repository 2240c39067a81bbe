Equivalence 02: the stale-netlist check by content
==================================================

The equivalence target refused a netlist whose file was older than any source
file (run record Equivalence 01). That check read file times, so a source that
was touched without an edit refused a netlist of the same sources, and it
never looked at the parameters or the flow between synthesis and placement.
The flow's stages from the floorplan on are rerun on content stamps.

Change
------

Synthesis now writes ``kasai_msg.sources.sha`` beside its netlist, with the
SHA-256 of every source file, the functional constraints, the parameters and
the netlist written. Before the reference is written, ``make equivalence``
hashes the present sources in the same way and compares them with that record,
then follows the flow's stamps from the placed netlist back to the
synthesized one (``place.sha`` holds the hash of ``floorplan.sha``, which holds
the hash of the synthesized netlist). A difference, a missing record or a
stamp that does not match refuses the run at once. The check takes about a
second and starts no synthesis.

Runs
----

The check was run in a scratch copy of 3ecd474 with the new make rules. Its
synthesis (4 threads, 52 s) wrote a netlist equal byte for byte to the one of
the shared build (SHA-256 ``0aa743c1...``), and the floorplan and placement
stamps made from it were equal byte for byte to the shared build's. The
placed netlist of the shared build was therefore copied in as the placed
netlist of this synthesis, and no placement was run. Each case was restored
before the next.

.. code-block:: text

   ### rtl/ahb_slave.sv edited (ID_VALUE), not synthesized again
   refused: build/synth/kasai_msg.v was not synthesized from the present content of: rtl/ahb_slave.sv
   synthesize and place again
   make: *** [tools/tools.mk:63: equivalence] Error 1

   ### ROUND_UNITS=5 against the two-unit netlist
   refused: build/synth/kasai_msg.v was not synthesized from the present content of: parameters

   ### floorplan input edited, floorplan stamp rewritten, not placed again
   refused: the stamp build/flow/place.sha does not hold the present content of build/flow/floorplan.sha
   place again

   ### rtl/ahb_slave.sv and rtl/core_regs.sv touched, content unchanged
   build/flow/results/asap7/kasai_msg/base/3_place.v: built from the present sources (build/synth/kasai_msg.sources.sha, place.sha floorplan.sha)

.. list-table::
   :header-rows: 1

   * - case
     - check by file times (3ecd474)
     - check by content
   * - one RTL file edited, not synthesized again
     - not run
     - refused, naming the file (1.3 s)
   * - two RTL files touched, content unchanged
     - refused, naming both files
     - passed, proof equal (exit 0) in 28.7 s in all
   * - ``ROUND_UNITS=5`` against the two-unit netlist
     - parameters not compared
     - refused, naming the parameters
   * - record deleted
     - no record kept
     - refused, naming the record
   * - a line appended to the synthesized netlist
     - not run
     - refused, naming the netlist
   * - a floorplan script edited and its stamp rewritten, no new placement
     - placement stamps not compared
     - refused, naming both stamps
   * - synthesized netlist checked alone (``EQUIVALENCE_NETLIST``)
     - not run
     - passed, proof equal (exit 0) in 27.7 s in all

With the record deleted, ``make synth`` ran synthesis again and wrote the same
record. In the shared build the target refuses the present placed netlist,
because its synthesis ran before the record existed. The next ``make synth``
there synthesizes again, and since synthesis gave the same netlist in the
scratch copy, the placement stamps should then match without a new
placement.

Not run
-------

The placed netlist is tied to ``place.sha`` only because the flow deletes a
stage's results before it reruns the stage, and its own content is not in a
stamp. The synthesis script and an earlier floorplan given to synthesis are
not in the record. Synthesis itself is still started by make on file times.
The routed and final netlists are not traced by default, and no chain of the
later stamps was tried.
