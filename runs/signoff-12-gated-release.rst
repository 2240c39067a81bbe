Sign-off 12: make signoff VARIANT=gated on a clean checkout of fe4d567, release 1.2
===================================================================================

Sign-off 11 passed on commit 0ab320f, but the locked bench of the variant
then failed in the four-state simulator on the memory gates' assertions
before reset (run record Gating 01). Commit fe4d567 holds the fix, which
touches only the assertions, and the variant's bench targets. Release 1.2 is
this commit, signed off again from a clean checkout in the same way:
``make signoff VARIANT=gated FLOW_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record``.

The synthesized netlist (SHA-256 ``8e9c04bd...7433e``), the placed DEF, the
closed DEF (``2563b429...9fc5``, the one the leakage goal was taken from in
Route 07) and the recovered DEF (``119ee5d3...0417``) are byte for byte those
of sign-off 11. Every figure of the sign-off report is the same as in sign-off
11 but the RTL simulation time, so the tables of that record stand for this
run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 413 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  frozen       24 of 24 items passed, 548 s
   PASS  power        4 of 4 items passed, 1352 s
   PASS  clocks       16 of 16 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  gatesim      22 of 22 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2280 s
   PASS  mutants      2 of 2 items passed, 2461 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kasai_msg-gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   goals power_mw 48.656 (at most 55)
   goals leakage_power_mw 0.7846 (at most 0.8005)

In the same build, ``make equivalence VARIANT=gated`` proved the placed
netlist equal to the RTL with the variant's define (``Verdict: EQUIVALENT
(exit 0)``, scan_en held at 0, clock-domain glitches and crossings not
checked, as for every equivalence run of this block).

The project's own scripts then passed in the same ``make signoff
VARIANT=gated`` (84 minutes for the whole target on a loaded machine), and
the clock report's JSON is byte for byte sign-off 11's:

.. code-block:: text

   clock_report: PASS, 6 sessions, 0 over
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

The release run
---------------

The same build and commit then ran ``signoff run signoff/kasai_msg.toml
-D goals=gated -D suffix=-gated -D build=build/gated -D
design=build/gated/design.json -D core_period_ps=853.333 --release`` (39
minutes with 8 jobs, started while the own scripts were still running):

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasai_msg-gated: 30 passed; not applicable: antenna, rebuilt, levels, faults

The leakage goal was the same in the ordinary run and the release run, since
it was committed before any clean checkout.
