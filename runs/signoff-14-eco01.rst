Sign-off 14: ECO 01 within make signoff VARIANT=spares, clean checkout of 5faf55e
=================================================================================

After release 1.3's own sign-off (sign-off 13), the same ``make signoff
VARIANT=spares`` built ECO 01 (``make eco01``: the patched sources, the
patched RTL synthesized again, the metal-only layout from the recovered
database after its start check, and the wiring check) and ran ``make
eco01-signoff``: the whole sign-off of the ECO's layout with ``-D
database=eco01`` (its ``[frozen]`` table ``signoff/database_eco01.toml``),
the patched design file and bench, release 1.3's goals, and then the project's
own scripts on the ECO's layout. Before the clean checkout the same
configuration was run whole on the work build's ECO layout, whose start DEF is
the release's byte for byte; every check passed there but ``record``, which
needs ``--record`` once.

In the clean checkout the ECO's layout came out byte for byte as in the work
build (DEF SHA-256 ``2c9155e2...2f3a``), its start check passed against the
recorded SHA-256, and the wiring check and the ``[frozen]`` table listed the
same 194 nets. The sign-off ended:

.. code-block:: text

   PASS  frozen       22 of 22 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS kasai_msg-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (sign-off 13)
     - ECO 01
   * - setup, func, SS / TT / FF (ps)
     - +4.8 / +163.6 / +241.0
     - +4.8 / +163.6 / +241.1
   * - output ports, setup at SS (ps)
     - +31.7
     - +32.9
   * - hold, func, SS / TT / FF (ps)
     - +34.2 / +19.4 / +11.4
     - +34.2 / +19.4 / +11.4
   * - worst slew, capacitance at SS
     - 0.304 ns, 10.5 fF
     - 0.304 ns, 10.6 fF
   * - power at the workload, leakage (mW)
     - 48.754, 0.787
     - 48.755, 0.787 (goals 55.0 and 0.815)
   * - IR drop, VDD / VSS
     - 0.42% / 0.64%
     - 0.42% / 0.64%
   * - frozen against release 1.3's recovered DEF
     - (recovery against closed)
     - cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 194,
       every one listed; pins, outline, base layers, M1 to M9 and V1 to V9
       pass
   * - equivalence (equiv, against the patched RTL synthesized again; rtl)
     - pass
     - 13,945 registers' next states proved, 182 outputs, 900 macro inputs
   * - bench
     - 11 runs
     - 12 runs, ``test=next_missing_enable`` among them
   * - coverage, mutants, gate simulation
     - pass
     - pass; lines 99.6%, branches 98.9%, control mutants 19 of 20
   * - synthesized cells (patched RTL)
     - 55,671
     - 55,834

Timing of the paths that the change lengthens, by the ECO stage's own timer
on sign-off's constraints and extraction (``make risk-report``), before and
after:

.. list-table::
   :header-rows: 1

   * - class (ps, SS)
     - release 1.3
     - ECO 01
   * - register read data (now through the new decode and ``AO21``)
     - +160.1
     - +37.6
   * - interrupt request into ``u_cdc.irq_core``
     - +307.9
     - +192.5
   * - register decode, address registers to ``u_regs``
     - +63.1
     - +37.6 (the read data path)
   * - PN loop, memory gate enables
     - +5.2, +6.4
     - +5.0, +6.3
   * - S-box and state loop, MixColumns, round key, H into GHASH, ports
     - +5.1, +68.0, +328.5, +9.8, +30.7 / -4.4
     - the same

The project's own scripts on the ECO's layout (``make eco01-scripts``) passed:
the port registers' mean arrival moved by 0.1 ps at most from release 1.3's,
the Vt mix is release 1.3's (no flavour changed), and every chain of the
ECO's netlist, with the 16 used spare flops on theirs, shifts clean.

.. code-block:: text

   func/SS: core_clk insertion 449.5 to 467.7 ps, skew 18.2 ps, 13833 registers
   func/SS: core_clk port registers' mean -8.5 ps from the reference 465.9 ps
   func/TT: core_clk port registers' mean -3.1 ps from the reference 336.6 ps
   func/FF: core_clk port registers' mean -0.5 ps from the reference 263.2 ps
   func/SS: fabric_clk port registers' mean +4.1 ps from the reference 85.9 ps
   clock_report: PASS, 6 sessions, 0 over
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

The equivalence job of the project (``make equivalence`` with the ECO's
netlist, the patched RTL and its synthesis) ran out of its 1,200 s budget
without an answer (``INCONCLUSIVE (exit 2): budget-exhausted``), so the
ECO's equivalence rests on sign-off's ``equiv`` and ``rtl`` checks, which
proved every register; the same job proved release 1.3's own netlist in
under a minute.
