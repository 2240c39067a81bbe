Releases
========

Release 1.0
-----------

Release 1.0 of Kasai-MSG is the block ``kasai_msg`` built from commit
1ecdf7f: the frozen RTL (last change 9bbd682) at two round units, its
constraints, and the flow that takes it to a routed, closed and
leakage-recovered layout on the ASAP7 kit with six SRAM macros. Nothing built
is committed. Every result is rebuilt from the commit with one command.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file
     - ``rtl/``, listed in ``design.json``
   * - constraints of the two modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - flow from synthesis to the final database
     - ``flow/``, ``mk/``, ``tools/``
   * - sign-off configuration and the locked limits
     - ``signoff/kasai_msg.toml``, ``signoff/kasai_msg.limits.toml``
   * - testbench, unit benches, reference model
     - ``tb/``, ``tests/``, ``model/``
   * - specification and integration notes
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``

The final database is the closed block of route 04 after leakage recovery:
70,256 logic cells on a die of 73.71 x 351.27 um, 97.5% of them RVT.

Building
~~~~~~~~

From a clean checkout::

    make signoff

synthesizes the RTL, builds the closed database (floorplan, placement, scan,
clock tree, routing, the ECO stages and the final merge, in
``build/flow/final``), recovers its leakage (``build/flow/recovered``), runs
the whole sign-off on the recovered database and then the project's own
scripts (clock report, Vt mix, scan shift through every chain, unknown
outputs after reset). The release run took 54 minutes on 8 threads and
12 sign-off jobs. The closed database of this run is byte for byte that of
route 04.

The hand-off views are built from the final database, and read back, with::

    make views views-check

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/flow/views``
   * - merged GDS
     - ``kasai_msg.gds``
   * - LEF abstract (outline, pins, obstructions over M1 to M7, M8 and M9 supply pins)
     - ``kasai_msg.lef``
   * - Liberty timing models at SS, TT and FF
     - ``kasai_msg_ss.lib``, ``kasai_msg_tt.lib``, ``kasai_msg_ff.lib``
   * - netlist for simulation, and with physical cells
     - ``kasai_msg.v``, ``kasai_msg.phys.v``
   * - SPEF per corner
     - ``kasai_msg_ss.spef``, ``kasai_msg_tt.spef``, ``kasai_msg_ff.spef``
   * - SDC of each mode
     - ``kasai_msg.func.sdc``, ``kasai_msg.shift.sdc``

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 1ecdf7f gave **SIGNOFF PASS** on
the final database, with 29 checks passed and none open (run record sign-off
06). The project's own scripts passed on the same database: the clock report,
the Vt mix, the scan shift through all eight chains and the check for unknown
outputs after reset. ``signoff run signoff/kasai_msg.toml --release`` on the
same build gave **SIGNOFF PASS**, with 30 checks passed and nothing open. Beyond the
ordinary run it judged the record check, comparing the 15 figures that the
ordinary run had written to ``runs/signoff.csv`` (17 of 17 items passed),
and every other check judged the same items with the same results.

.. list-table::
   :header-rows: 1

   * - figure
     - final database
   * - setup, func, SS / TT / FF
     - +5.1 / +160.0 / +241.3 ps
   * - setup, shift, SS
     - +5.34 ns
   * - hold, both modes, FF / TT / SS
     - +10.1 / +18.5 / +33.3 ps
   * - TNS
     - 0 in every mode, clock and corner
   * - worst slew, capacitance at SS
     - 0.2969 ns of 0.32, 5.41 fF of 23.04
   * - IR drop, VDD / VSS
     - 1.25% / 1.13% (estimate)
   * - power at the workload, leakage
     - 64.7 mW, 0.785 mW (SRAM figures are estimates)
   * - Vt mix, logic cells
     - SLVT 0.10%, LVT 2.36%, RVT 97.54%
   * - leakage of the logic cells at TT, closed and final
     - 46.1 uW, 14.5 uW
   * - first output beat, throughput
     - 40 cycles (bound 40), 30.48 Gb/s
   * - die
     - 73.71 x 351.27 um, 25,892 um2

Not checked
~~~~~~~~~~~

* The SRAMs have typical timing and power views only, so slack at their pins,
  power and IR drop are estimates, and their layouts are black boxes in LVS and
  the GDS.
* The sign-off DRC deck ran on 58 of the die's 288 windows in sign-off 06.
  Ten further seeds on the released GDS brought the windows checked to 222,
  with no rule failed, and 66 windows, 64 of them mostly under a macro, were
  never drawn (run record DRC windows 10).
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal to
  the cells' pins.
* No chip-level router reached the block's pins, and no chip grid was built
  onto its M9 straps (run record Views 02).
* The Murphi models of the context unit are cut down (one stream in the
  pipeline model, a small PN width, no threshold writes or PN reads).
* Mutant 105 survives: the reset value of ``issue_kind`` in the plaintext
  former, which no port shows.

Known limitations
~~~~~~~~~~~~~~~~~

* The first output beat is 40 cycles after the descriptor at worst, exactly
  the specification's bound. A build with five round units would take 45 to
  47 cycles.
* The netlist is 55,630 cells, 11% over the planned 50,000.
* The block meets the port budgets against the mean clock arrival of its
  port registers, which the chip must balance to (``doc/integration.rst``).

Release 1.1
-----------

Release 1.1 is the 1.25 GHz grade of the block, built from commit 6297fee:
the same RTL (frozen at 92b38b4, with the simulation-only fix of f2304fc that
leaves the netlist as it was), outline, pins and M8/M9 supply straps as
release 1.0, synthesized and closed with a core period of 0.8 ns, so that a
chip with a faster core clock takes it in 1.0's place without a change to its
floorplan. The grade's own settings are in ``flow/grade_1250.mk``: a buffer
before every scan output that no inverter drives, and release 1.0's signal
pins from ``flow/pins_release10.tcl``. The band edges, and with them the
macros and the grid, are frozen at 1.0's for every grade.

The final database is the closed block of route 06 after leakage recovery:
71,952 logic cells, 95.2% of them RVT.

Building
~~~~~~~~

From a clean checkout::

    make signoff GRADE=1250

builds the grade in ``build/grade1250``: synthesis at 0.8 ns, the closed
database (``build/grade1250/flow/final``), leakage recovery
(``build/grade1250/flow/recovered``), the whole sign-off of the recovered
database as ``kasai_msg-1250``, and the project's own scripts. The run of
sign-off 10 took 70 minutes on 8 threads and 8 sign-off jobs.
``make views views-check GRADE=1250`` writes the grade's hand-off views into
``build/grade1250/flow/views`` and reads each one back, and

::

    make views-compare GRADE=1250 VIEWS_REFERENCE_LEF=build/flow/views/kasai_msg.lef

holds its LEF abstract to release 1.0's (built by ``make views``): the same
macro, size, pins, pin shapes and supply straps, obstructions aside. The
hand-off SDC of the grade states the 0.8 ns period.

Sign-off
~~~~~~~~

``make signoff GRADE=1250`` on a clean checkout of 6297fee gave **SIGNOFF
PASS** on the final database, with 29 checks passed and none open (run record
sign-off 10). The project's own scripts passed on the same database: the
clock report, the Vt mix, the scan shift through all eight chains and the
check for unknown outputs after reset. The release run,
``signoff run signoff/kasai_msg.toml --release`` with the grade's variables on
the same build, gave **SIGNOFF PASS** with 30 checks passed and nothing open,
the record check comparing the 15 figures of ``runs/signoff.csv``. It ran on
commit c067b52, whose only change to what is judged is the leakage goal,
set to route 06's closed figure (0.817126 mW, from sign-off's power check on
the closed layout in the same build). The recovered block leaks 0.788 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - final database
   * - core period
     - 0.8 ns (``core_clk``), 2.5 ns (``fabric_clk``)
   * - setup, func, SS / TT / FF
     - +4.9 / +131.5 / +198.0 ps
   * - setup, shift, SS
     - +5.25 ns
   * - hold, both modes, FF / TT / SS
     - +10.9 / +17.7 / +31.7 ps
   * - TNS
     - 0 in every mode, clock and corner
   * - worst slew, capacitance at SS
     - 0.2997 ns of 0.32, 27.39 fF of 46.08
   * - core_clk insertion, skew at SS
     - 444 to 464 ps, 19.7 ps (``make clock-report``)
   * - IR drop, VDD / VSS
     - 1.30% / 1.18% (estimate)
   * - power at the workload, leakage
     - 68.7 mW, 0.788 mW (SRAM figures are estimates)
   * - Vt mix, logic cells
     - SLVT 0.26%, LVT 4.51%, RVT 95.22%
   * - leakage of the logic cells at TT, closed and final
     - 57.5 uW, 18.4 uW
   * - first output beat, throughput
     - 40 cycles (bound 40), 30.36 Gb/s by the bench's figure (32.4 Gb/s at 0.8 ns)
   * - die
     - 73.71 x 351.27 um, 25,892 um2, release 1.0's abstract

The hand-off views of the grade were written from this database and read
back, and its LEF abstract equals 1.0's (run record Views 03).

Not checked
~~~~~~~~~~~

* Everything listed for release 1.0 holds here too: typical-only SRAM views,
  no antenna rules or LVS deck in the kit, no chip-level routing to the pins,
  the cut-down Murphi models and mutant 105.
* The sign-off DRC deck ran on 58 of the die's 288 windows of the grade's
  GDS in sign-off 10, and four further seeds brought the windows checked to
  170, with no rule failed (run record DRC windows 10). Seeds 10 and 13 later
  brought them to 199 (DRC windows 11). 89 windows of the grade were not
  checked, 19 of them with half or more of their area outside the macros.
* The core clock tree was not rebuilt for the grade. Its insertion (444 to
  464 ps at SS) is about 1.0's, and the 5% OCV on its unshared part is paid
  out of the period.

Known limitations
~~~~~~~~~~~~~~~~~

* The setup margin after recovery is 4.9 ps, the floor that recovery keeps
  (5 ps on its own timer, which read 0.1 ps better than sign-off here). The
  round units' state loop, the H fanout into GHASH, the packet-number loop
  and the template read into the register decode all sit near it.
* The first output beat is 40 cycles, exactly the specification's bound, as
  in 1.0.
* The netlist at 0.8 ns is 56,556 cells, 13% over the planned 50,000.

Release 1.2
-----------

Release 1.2 is release 1.0's block with every SRAM clock gated to the cycles
that access the memory, built from commit fe4d567. It runs at 1.171875 GHz
on release 1.0's constraints, outline, bands, pins and M8/M9 supply straps,
and draws 48.7 mW at the workload where 1.0 draws 64.7 mW. The RTL variant is
release 1.0's RTL with the define ``KASAI_GATED_MACROS``: an ICG
(``rtl/macro_clock_gate.sv``) in front of each of the seven memory clock
pins, with assertions that each pulses only with an access. The packet-number
write clock is enabled by the write candidate that C1 holds in registers, so
it may pulse with no write on an exhausted packet number. Without the define
the RTL reads as before, and releases 1.0 and 1.1 build from the same commit
byte for byte (run record Rebuild 01). The variant's own settings are in
``flow/variant_gated.mk`` (release 1.0's signal pins) and
``signoff/goals_gated.toml`` (power at most 55.0 mW, leakage no more than its
closed database's 0.800498 mW).

The final database is the closed block of route 07 after leakage recovery:
70,030 logic cells, 97.7% of them RVT.

Building
~~~~~~~~

From a clean checkout::

    make signoff VARIANT=gated

builds release 1.2 in ``build/gated``: synthesis, the closed database
(``build/gated/flow/final``), leakage recovery (``build/gated/flow/recovered``),
the whole sign-off of the recovered database as ``kasai_msg-gated``, and the
project's own scripts, whose clock report also holds the port registers' mean
arrival to release 1.0's within 10 ps. The run of sign-off 11 took 61 minutes
on 8 threads and 8 sign-off jobs. ``make views views-check VARIANT=gated``
writes its hand-off views into ``build/gated/flow/views``, and ``make
views-compare VARIANT=gated VIEWS_REFERENCE_LEF=build/flow/views/kasai_msg.lef``
holds its LEF abstract to release 1.0's.

Sign-off
~~~~~~~~

The leakage goal was taken from sign-off's power check on route 07's closed
database and committed (0ab320f) before any clean checkout ran. ``make
signoff VARIANT=gated`` on a clean checkout of 0ab320f built that closed DEF
byte for byte and gave **SIGNOFF PASS** (sign-off 11), but the locked bench
then failed in the four-state simulator on the gates' assertions before
reset. Commit fe4d567 fixes the assertions alone, and ``make signoff
VARIANT=gated`` on a clean checkout of it built the same netlist and the same
closed and recovered DEFs and gave **SIGNOFF PASS** on the final database,
with 29 checks passed and none open and every figure as in sign-off 11 (run
record sign-off 12). The project's own scripts passed on the same database:
the clock report, the Vt mix, the scan shift through all eight chains and the
check for unknown outputs after reset. ``signoff run signoff/kasai_msg.toml
--release`` with the variant's variables, on the same build and commit, gave
**SIGNOFF PASS** with 30 checks passed and nothing open.

.. list-table::
   :header-rows: 1

   * - figure
     - final database
   * - power at the workload, leakage
     - 48.7 mW (goal 55.0 mW; 1.0: 64.7 mW), 0.785 mW (SRAM figures are
       estimates)
   * - setup, func, SS / TT / FF
     - +4.6 / +163.5 / +246.3 ps
   * - setup, shift, SS
     - +5.30 ns
   * - hold, func, SS / TT / FF
     - +37.3 / +19.8 / +10.9 ps; every memory input +16.7 ps or more at FF
   * - TNS
     - 0 in every mode, clock and corner
   * - worst slew, capacitance at SS
     - 0.298 ns of 0.32, 3.87 fF of 23.04
   * - core_clk insertion, skew at SS
     - 453 to 475 ps, 22.6 ps (``make clock-report``); memory clock pins 453
       to 472 ps
   * - port registers' mean arrival against release 1.0's, SS / TT / FF
     - core_clk -1.7 / -1.1 / -0.7 ps, fabric_clk +6.8 / +5.0 / +4.2 ps
   * - IR drop, VDD / VSS
     - 0.73% / 0.38% (estimate)
   * - Vt mix, logic cells
     - SLVT 0.05%, LVT 2.25%, RVT 97.70%
   * - leakage of the logic cells at TT, closed and final
     - 35.8 uW, 14.1 uW
   * - first output beat, throughput
     - 40 cycles (bound 40), 30.48 Gb/s
   * - die
     - 73.71 x 351.27 um, 25,892 um2, release 1.0's abstract

The port registers' mean arrival stays within 10 ps of release 1.0's at every
corner, so release 1.2 is a drop-in for 1.0, and the chip's tree needs no
change. The integration notes give each SRAM's power beside 1.0's and the
fabric clock's shift.

Not checked
~~~~~~~~~~~

* Everything listed for release 1.0 holds here too: typical-only SRAM views,
  so the power, the IR drop and the timing through the memories are
  estimates; no antenna rules or LVS deck in the kit; no chip-level routing
  to the pins; the cut-down Murphi models and mutant 105.
* Sign-off's mutant draw counts a mutant that only holds a gate's enable high
  as proved. The gates' assertions stand in for it, each seen failing once on
  an enable held high and once held low in the unit bench (``make
  unit-gating``), not in the whole-block bench.
* The clock report's hold check at the memory inputs was not seen failing,
  since no layout at hand misses hold there.
* The sign-off DRC deck ran on 58 of the die's 288 windows in sign-off 12,
  and further seeds brought the windows checked on release 1.2's GDS to 137,
  with no rule failed (run record DRC windows 11). 78 windows with half or
  more of their area outside the macros, and 73 mostly under them, were not
  checked.

Known limitations
~~~~~~~~~~~~~~~~~

* The setup margin after recovery is 4.6 ps by sign-off (5.0 ps by recovery's
  own timer), at the template read into the register decode; the state loop,
  the packet-number loop and the memory gate enables (+6.5 ps) sit near it.
* Register banks that hold in most cycles are still clocked in every cycle:
  by the breakdown about 1.2 mW in the register block's staging, the key
  expander, the injector's next-frame words and the framer's template read
  data (run record Power 02).
* The first output beat is 40 cycles, exactly the specification's bound, as
  in 1.0.

Release 1.3
-----------

Release 1.3 is release 1.2's block with spare cells in its base layers for
metal-only ECOs, built from commit 5faf55e. It runs the ``KASAI_GATED_MACROS``
RTL at 1.171875 GHz on release 1.2's constraints, outline, bands, pins and
supply straps, and adds 876 spare gates, 72 spare scan flops and 54 tie
cells in 54 islands over the five bands (the specification's spare plan). The
variant's settings are in ``flow/variant_spares.mk`` (the spare plan's script,
the recovery floor of the ECO-prone ends), ``constraints/eco_reserve.sdc``
(100 ps kept at the register read data and the interrupt's first crossing
flop, in the layout's constraints alone) and ``signoff/goals_spares.toml``
(power at most 55.0 mW, leakage no more than its closed database's
0.815117 mW).

The final database is the closed block of route 08 after leakage recovery:
70,860 logic cells, 96.9% of them RVT. ``make spare-list VARIANT=spares``
lists every spare for the chip's ECO work.

Building
~~~~~~~~

From a clean checkout::

    make signoff VARIANT=spares

builds release 1.3 in ``build/spares``: synthesis, the closed and the
recovered database, the whole sign-off as ``kasai_msg-spares`` and the
project's own scripts; then ECO 01 on the recovered database in
``build/eco01`` (the patched sources, the patched RTL synthesized again, the
metal-only layout and its wiring check), its whole sign-off as
``kasai_msg-eco01`` with release 1.3's goals, and the project's own scripts
on its layout. ``make views views-check VARIANT=spares`` writes and reads back
its hand-off views.

Sign-off
~~~~~~~~

The leakage goal was taken from sign-off's power check on route 08's closed
database and committed (f82dabb) before the clean checkout ran. ``make
signoff VARIANT=spares`` on a clean checkout of 5faf55e built that closed DEF
byte for byte and gave **SIGNOFF PASS** on the final database, with 29
checks passed and none open (run record Sign-off 13). The project's own
scripts passed on the same database: the clock report with release 1.0's
means, the Vt mix, the scan shift through all eight chains and the check for
unknown outputs after reset. The same target then built ECO 01 and signed it
off (run record Sign-off 14). ``signoff run signoff/kasai_msg.toml --release``
with the variant's variables, on the same build and commit, gave **SIGNOFF
PASS** with 30 checks passed and nothing open (record 17 of 17). The README's
targets table names each figure's run.

Not checked
~~~~~~~~~~~

* As for releases 1.0 to 1.2: typical-only SRAM views, so power, IR drop and
  timing through the memories are estimates; no antenna rules or LVS deck in
  the kit; no chip-level routing to the pins; the cut-down Murphi models and
  mutant 105.
* The spare gates are never simulated or timed while free: their inputs are
  tied and their outputs open. ECO 01 exercises 95 of them and 16 flops.
* The spare flops' function in the chain is checked by the scan shift on the
  routed netlist; their capture of a tied D is not tested.

Known limitations
~~~~~~~~~~~~~~~~~

* The setup margin after recovery is 4.8 ps by sign-off at SS, at the frame
  builder's cipher kind into the GHASH digit.
* The core port registers' mean clock arrival is 8.6 ps earlier than release
  1.0's at SS (within the 10 ps of a drop-in, 1.4 ps to spare), 3.2 ps at TT
  and 0.6 ps at FF.
* The ECO reserve raised the closed database's cell leakage at TT from 39.4 to
  54.7 uW; recovery leaves 16.6 uW (1.2: 14.1 uW).
* After ECO 01 band A keeps 12 of its 36 spare inverters, fewer than a second
  change of ECO 01's size would use.
