Sign-off 21: release 2.2 from one commit
========================================

Release 2.2 was signed off in the work tree (sign-off 20). A clean clone of
07b6a82, outside the work tree, ran::

    make signoff VARIANT=mended FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

and built the copy of the sources, synthesis, the layout and leakage recovery
from its committed files. The same clone was then brought to c6bd778, which
adds the rules testbench, the bench targets of the patched copy and ECO 04's
Murphi models and documents, and ran::

    make signoff VARIANT=mended FLOW_THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

make wrote the copy of the sources again, found the netlist's inputs and the
layout's inputs unchanged in content, and ran the whole sign-off and the own
scripts on the database that 07b6a82 had built. Both commands ended with
exit 0 and SIGNOFF PASS. The results below are those of the run on c6bd778.

.. list-table::
   :header-rows: 1

   * - result
     - clone
     - sign-off 20 (work tree, 79dade2)
   * - synthesized netlist
     - ``c94be102e28f...``
     - equal
   * - recovered DEF
     - ``32da57970aa4...``
     - equal
   * - recovered GDS
     - ``18a50a396781...``
     - equal

Verdict: **SIGNOFF PASS**, 28 checks passed. The lock check does not apply
in a clone that has no locked limits beside it, and ``signoff lock`` passed in
the work tree on the same limits file. Antenna, rebuilt, levels and faults do
not apply, and the record check wrote its 15 figures to ``runs/signoff.csv``,
which came out unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 274 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  gatesim      24 of 24 items passed, 856 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 947 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1083 s
   SIGNOFF PASS kasai_msg-mended: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure equals sign-off 20's: setup +5.0 / +158.6 / +237.4 ps at SS /
TT / FF, hold +11.0 ps at FF, power 49.726 mW, 55,994 synthesized cells,
first beat 40 cycles and 30.48 Gb/s. The coverage and mutants checks count
the rules testbench too, and note the main bench's own figures, which are
the ones that bind at a release.

The own scripts passed in the same command: clock report (core port
registers' means +0.4 / +1.7 / +2.1 ps and fabric +0.3 / +0.1 / -0.1 ps from
2.0's at SS / TT / FF), Vt mix 0.33 / 3.23 / 96.44% (pass), scan shift
through the 8 chains (pass), no unknown output after reset (pass).

``signoff run signoff/kasai_msg.toml`` with the variant's settings and
``--release`` on the same build and commit gave **SIGNOFF PASS**, 29 checks,
the record check comparing the recorded figures (17 of 17 items passed), in
about 19 minutes.

Not run: the hand-off views were not written again from the clone's
database, which equals the one they were written from (sign-off 20).
