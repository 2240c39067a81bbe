Sign-off 15: make signoff VARIANT=compact on a clean checkout of f8ffca1, release 2.0
=====================================================================================

Release 2.0 is commit f8ffca1, signed off from a clean clone with an empty
HOME: ``make signoff VARIANT=compact FLOW_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record``. The target synthesized the RTL (release 1.3's
netlist byte for byte, ``8e9c04bd...``), built the fifth floorplan of Place 11
and Route 09, recovered its leakage, ran the whole sign-off of the recovered
database as ``kasai_msg-compact`` and the project's own scripts, and then
replayed ECO 01 on it and signed the replay off (run records ECO 02 and
Sign-off 16). A first clean run of the same commit stopped in routing when
the disk filled; space was freed and it started again.

The clean build's closed DEF, recovered DEF and recovered GDS are the work
tree's byte for byte, so the replay's recorded start held:

.. code-block:: text

   closed DEF     65e8798cf6b1a455ea6aa41059e6046421722d3a83fef638efd02cdf5b4b4ac1
   recovered DEF  bb2b6b0366f0f6d3bbd9b9eb65dd5cccb144b2cc8f7bb1426d17753957332adb
   recovered GDS  690c6ae05431e739cf6f13c79c7baf196637b19c7fd01f5207264fd69aaeb882

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kasai_msg-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals die_area_um2 23279 (at most 23300)
   goals power_mw 49.318 (at most 55)
   goals leakage_power_mw 0.78697 (at most 0.81512)

.. list-table:: Worst slack (ps), TNS 0 everywhere
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +5.2
     - +28.3
   * - func TT
     - +156.0
     - +18.1
   * - func FF
     - +233.9
     - +10.1
   * - shift SS
     - +5429.5
     - +28.3
   * - shift TT
     - +5594.5
     - +18.1
   * - shift FF
     - +5686.6
     - +10.1

Output ports against their budget: +55.0 ps at SS (sign-off's
``output_setup``). Worst slew 0.3035 ns of 0.32 (SS), worst capacitance
9.19 fF at SS and 10.6 fF at FF of 23.04. Static IR drop 1.15% on VDD and
0.47% on VSS. Power at the workload 49.318 mW at TT, leakage 0.787 mW
(``make power-breakdown``: clock tree 5.65 mW, flops 10.04 mW, SRAM adder
18 mW). First beat 40 cycles, throughput 30.48 Gb/s. The drc check ran the
deck on 48 of the die's 238 windows.

``signoff run signoff/kasai_msg.toml -D goals=compact -D suffix=-compact -D
build=build/compact -D design=build/compact/design.json -D
core_period_ps=853.333 -j 6 --release --out build/compact/signoff/release``
on the same build and commit, after the ordinary run had written its figures
to ``runs/signoff.csv``, took 44 minutes beside the ECO 01 replay:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasai_msg-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own scripts
-----------

The project's own scripts passed on the same database within the same
target:

.. code-block:: text

   clock_report: PASS, 6 sessions, 0 over
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

Clock report, functional mode (the same figures as the work tree's build,
run record Route 09): ``core_clk`` insertion 465.3 to 482.5 ps at SS (skew
17.1), 332.9 to 346.8 at TT (14.0), 255.8 to 273.4 at FF (17.6);
``fabric_clk`` 83.1 to 85.1, 57.9 to 59.9 and 44.1 to 46.4 ps. The core port
registers' mean arrival is 470.99, 340.55 and 266.83 ps at SS, TT and FF,
every one of the 424 within 4.8, 6.6 and 10.2 ps of it; the fabric port
registers' 84.24, 59.30 and 45.75 ps, within 1.2 ps. Every memory input
keeps at least +89.6, +45.2 and +17.9 ps of hold at SS, TT and FF. The chain
check found 8 chains (seven of 1,975 or 1,976 flops on ``core_clk`` and one
of 118 on ``fabric_clk``), the 72 spare flops among them.
