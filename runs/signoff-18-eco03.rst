Sign-off 18: release 2.1 (ECO 03) in the work tree
==================================================

The sign-off of ECO 03's layout, ``kasai_msg-eco03``: the locked limits, the
bench of ECO 01's and ECO 03's patches (12 runs), 2.0's goals and the
``[frozen]`` table against the replay's routed database
(``signoff/database_eco03.toml``). It ran in the work tree on commit
420fefb's stage, with the build in ``build/compact/eco03b``
(``ECO03_DIR``), as ``make eco03-signoff VARIANT=compact``: the sign-off
command and then the project's own scripts with release 2.0's committed
means as reference. The stage's layout repeats at its pinned thread count: an earlier version
of the stage, built twice (``build/compact/eco03b`` and
``build/compact/eco03``), gave the same patched DEF byte for byte and the same
575 changed nets; the final version was built once.

Verdict: **SIGNOFF FAIL**, every check passing but ``slack`` (setup at SS)
and ``record`` (the run was made without ``--record``, and
``runs/signoff.csv`` has no row for ``kasai_msg-eco03``). The setup miss
stands in ``signoff/pending``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 84 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  crossings    10 of 10 items passed, 444 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  electrical   13 of 13 items passed, 484 s
   FAIL  slack        35 of 36 items passed, 498 s
   PASS  corners      11 of 11 items passed, 506 s
   PASS  frozen       24 of 24 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 657 s
   PASS  equiv        6 of 6 items passed, 858 s
   PASS  coverage     3 of 3 items passed, 859 s
   PASS  exceptions   3 of 3 items passed, 1441 s
   PASS  constrained  19 of 19 items passed, 1443 s
   PASS  clocks       16 of 16 items passed, 1443 s
   PASS  sdc          21 of 21 items passed, 1444 s
   PASS  macros       19 of 19 items passed, 1502 s
   PASS  bench        16 of 16 items passed, 1505 s
   PASS  routing      5 of 5 items passed, 1680 s
   PASS  rtl          6 of 6 items passed, 1705 s
   PASS  gatesim      24 of 24 items passed, 1976 s
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  power        4 of 4 items passed, 2047 s
   PASS  mutants      2 of 2 items passed, 2207 s
   PASS  ir           2 of 2 items passed, 2272 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   fail setup/func/SS: -0.002403 ns (at least 0), u_cdc.copy_address[9]$_DFFE_PP_/QN to u_framer.u_sci_table.g_entry[10].u_gate.u_icg/ENA; 2 of 28857 end

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.0 (sign-off 17)
   * - setup, func, SS / TT / FF (ps)
     - -2.4 / +155.5 / +233.4; TNS -3.2 at SS
     - +5.2 / +156.0 / +233.9 (replay +2.1 at SS)
   * - hold, func and shift, SS / TT / FF (ps)
     - +15.6 / +8.0 / +0.8
     - +28.3 / +18.1 / +10.1
   * - setup, shift, SS / TT / FF (ns)
     - +5.43 / +5.59 / +5.69
     - +5.43 / +5.59 / +5.69
   * - power, leakage (mW)
     - 49.348, 0.787
     - 49.318, 0.787
   * - static IR drop, VDD / VSS
     - 0.42% (2.92 mV) / 0.47% (3.3 mV)
     - 1.15% (8.08 mV) / 0.47%
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - 169, 0, 0, 0; 577
     - not set
   * - synthesized cells; placed cells; cell area (um2)
     - 55,899; 71,412; 11,024
     - 55,671; 71,244; 10,995
   * - clock skew (SS), port registers about their mean
     - 19.9 ps; 4.7 / 6.5 / 10.1 ps
     - 17.1 ps; 4.8 / 6.6 / 10.2 ps
   * - port registers' mean against 2.0's, SS / TT / FF
     - core +0.4 / +0.2 / +0.2 ps, fabric 0.0
     - reference
   * - bench, coverage, mutants
     - 12 runs; lines 99.6%, branches 98.9%; 100% and 95%
     - 12 runs; pass
   * - first beat, throughput
     - 40 cycles, 30.48 Gb/s
     - 40 cycles, 30.48 Gb/s

Own scripts on the same layout: clock report (means within 0.4 ps of 2.0's, memory inputs' hold at least 17.9 ps at FF), Vt mix 0.31 / 2.98 / 96.72% (pass), scan shift through 8 chains of 1,976, 1,983, 1,978, 1,976, 1,985, 1,987, 1,990 and 118 flops (pass), no unknown output after reset (pass).

The hand-off views of the same layout were written and each read back
(``make views views-check`` with ``VIEWS_FROM`` and ``VIEWS_DIR`` in
``build/compact/eco03b``), and the abstract equals 2.0's in size, pins and
supply straps (``views-compare``; obstructions not compared: 2,907 shapes
against 2,909).

Not run: the ``--release`` run (a release needs the record and nothing open),
and the build inside one clean ``make signoff VARIANT=compact``.
