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

``make correlate`` sets the ECO stages' timing beside sign-off's, pin by pin.
``make model`` runs the Murphi models of the context unit (outside CI).
``make unit-picture`` draws the final DEF with each standard cell coloured by
its unit (``scripts/unit_picture.py``). Release 1.0's picture is
``runs/kasai_msg_units.png``.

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

Targets
~~~~~~~

Each figure is from sign-off 06 on commit 1ecdf7f unless the row names
another run. The final database is the closed block of route 04 after leakage
recovery (run record Recover 02).

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - measured
     - commit, run
   * - size
     - 50,000 cells planned (100,000 limit)
     - 55,630 cells, 13,873 flops, 11% over the plan, at two round units (80,433 at five)
     - 1ecdf7f, sign-off 06; ``runs/synthesis.rst``
   * - setup, SS, TT and FF, both modes
     - no negative slack
     - func +5.1 / +160.0 / +241.3 ps at SS / TT / FF, shift +5.34 ns at SS; TNS 0 in every mode, clock and corner
     - 1ecdf7f, sign-off 06
   * - hold, SS, TT and FF, both modes
     - no negative slack
     - func +35.7 / +19.0 / +10.1 ps at SS / TT / FF, shift +33.3 / +18.5 / +10.1 ps
     - 1ecdf7f, sign-off 06
   * - port budgets (340 ps, 380 ps, 1.25 ns; 4 ns in shift)
     - as the constraints state them
     - sdc and slack checks pass
     - 1ecdf7f, sign-off 06
   * - port registers about their mean clock arrival
     - 30 ps
     - core_clk port registers within 9.9 ps of their mean at SS, 8.7 ps at TT and 7.9 ps at FF; insertion 456 to 485 ps at SS
     - 1ecdf7f, ``make clock-report`` in sign-off 06's build
   * - slew, capacitance
     - Liberty's limits (0.32 ns, 23.04 fF)
     - worst slew 0.2969 ns, worst capacitance 5.41 fF at SS; none over
     - 1ecdf7f, sign-off 06
   * - starting utilization
     - 54%
     - 55.0% with taps; core 69.39 x 346.95 um, die 73.71 x 351.27 um
     - 92b38b4, floorplan
   * - die area (outline frozen at RTL freeze)
     - at most 25,893 um2
     - 25,892 um2
     - 1ecdf7f, sign-off 06
   * - static IR drop
     - 2% per rail, with each SRAM at 3 mW
     - VDD 1.25%, VSS 1.13% (estimate; each SRAM at its Liberty power plus 3 mW, which bounds the case of 3 mW alone)
     - 1ecdf7f, sign-off 06
   * - power at the workload
     - none
     - 64.7 mW, of which 41.0 mW in the macros (estimate)
     - 1ecdf7f, sign-off 06
   * - leakage
     - no more than the closed database's 0.809 mW (sign-off 04)
     - 0.785 mW (0.809 mW closed); logic cells 14.5 uW at TT after recovery, 46.1 uW before
     - 1ecdf7f, sign-off 06; closed figure from sign-off 04
   * - Vt mix after recovery
     - SLVT at most 32%, RVT at least 30%, timing met
     - SLVT 0.10%, LVT 2.36%, RVT 97.54% (closed: 3.23%, 5.42%, 91.35%)
     - 1ecdf7f, ``make vt-mix`` in sign-off 06's build; before recovery from ``runs/recover-02-route04.rst``
   * - first output beat
     - 40 cycles
     - 40 cycles, worst over the bench's runs, with no margin
     - 1ecdf7f, sign-off 06
   * - throughput on the workload
     - 25 Gb/s
     - 30.48 Gb/s
     - 1ecdf7f, sign-off 06
   * - DRC, LVS, routing, grid, placement, frozen layout
     - nothing beyond a stock block's; recovery changes Vt flavours alone
     - pass; the frozen check counts 5,198 cells resized, none moved, added or removed, no net rerouted
     - 1ecdf7f, sign-off 06
   * - function: bench, coverage, mutants, gate simulation, equivalence, crossings
     - pass
     - pass; one mutant survivor that no port shows (``tb/README.rst``)
     - 1ecdf7f, sign-off 06

Not checked
~~~~~~~~~~~

* The SRAMs have typical timing and power views only, so slack at their pins,
  power and IR drop are estimates, and their layouts are black boxes in LVS and
  the GDS.
* The sign-off DRC deck checks a draw of the die's 288 windows of about
  10 um. It ran on 58 of them in sign-off 06.
  Ten further seeds on the released GDS brought the windows checked to 222,
  with no rule failed, and 66 windows, 64 of them mostly under a macro, were
  never drawn (run record DRC windows 10). Further seeds brought them to 226,
  every window with half or more of its area outside the macros among them
  (DRC windows 11). The rest lie mostly under the macros.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal to
  the cells' pins.
* No chip-level router reached the block's pins, and no chip grid was built
  onto its M9 straps (run record Views 02).
* The Murphi models of the context unit are cut down (one stream in the
  pipeline model, a small PN width, no threshold writes or PN reads).
* Mutant 105 survives: the reset value of ``issue_kind`` in the plaintext
  former, which no port shows.
* The block is one flat level, so flat timing across a hierarchy does not
  apply.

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
``make risk-report GRADE=1250`` times the specification's risk classes on the
placed database (``RISK_STAGE=final`` or ``recovered`` on the routed ones).
Release 1.1's picture is ``runs/kasai_msg_1250_units.png``.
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

Targets
~~~~~~~

Each figure is from sign-off 10 on commit 6297fee (``make signoff GRADE=1250``
on a clean checkout) unless the row names another run. The final database is
the closed block of route 06 after leakage recovery (run record Recover 04).
Every bound is the specification's, with the core period at 0.8 ns.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - measured
     - commit, run
   * - core period
     - 0.8 ns (``core_clk`` 1.25 GHz), fabric 2.5 ns
     - 0.8 ns in the functional constraints, held to the grade's target
     - 6297fee, sign-off 10
   * - size
     - 50,000 cells planned (100,000 limit)
     - 56,556 cells, 13,873 flops, synthesized at 0.8 ns
     - 6297fee, sign-off 10
   * - setup, SS, TT and FF, both modes
     - no negative slack
     - func +4.9 / +131.5 / +198.0 ps at SS / TT / FF, shift +5.25 ns at SS; TNS 0 in every mode, clock and corner
     - 6297fee, sign-off 10
   * - hold, SS, TT and FF, both modes
     - no negative slack
     - func +31.7 / +18.8 / +10.9 ps at SS / TT / FF, shift +31.7 / +17.7 / +10.9 ps
     - 6297fee, sign-off 10
   * - port budgets (340 ps, 380 ps, 1.25 ns; 4 ns in shift)
     - as the constraints state them
     - sdc and slack checks pass
     - 6297fee, sign-off 10
   * - port registers about their mean clock arrival
     - 30 ps
     - core_clk port registers within 8.1 ps of their mean at SS; insertion 444 to 464 ps at SS, skew 19.7 ps
     - 6297fee, ``make clock-report`` in sign-off 10's build
   * - slew, capacitance
     - Liberty's limits
     - worst slew 0.2997 ns of 0.32; worst capacitance 27.39 fF of 46.08 on the H memory's wrapper; none over
     - 6297fee, sign-off 10
   * - outline, pins and supply straps of release 1.0
     - the same abstract
     - die 73.71 x 351.27 um (25,892 um2); the LEF abstract equals 1.0's in size, pins, pin shapes and M8/M9 supply straps
     - 6297fee, sign-off 10; ``make views-compare`` in its build
   * - static IR drop
     - 2% per rail, with each SRAM at 3 mW
     - VDD 1.30%, VSS 1.18% (estimate; each SRAM at its Liberty power plus 3 mW)
     - 6297fee, sign-off 10
   * - power at the workload
     - none
     - 68.7 mW at 1.25 GHz, of which 42.5 mW in the macros (estimate); 1.0: 64.7 mW
     - 6297fee, sign-off 10
   * - leakage
     - no more than the closed database's 0.817 mW
     - 0.788 mW; logic cells 18.4 uW at TT after recovery, 57.5 uW before
     - 6297fee, sign-off 10; closed figure from sign-off 10's run on the closed layout
   * - Vt mix after recovery
     - SLVT at most 32%, RVT at least 30%, timing met
     - SLVT 0.26%, LVT 4.51%, RVT 95.22% (closed: 4.25%, 8.12%, 87.63%)
     - 6297fee, ``make vt-mix`` in sign-off 10's build; Recover 04
   * - first output beat
     - 40 cycles
     - 40 cycles, worst over the bench's runs, with no margin
     - 6297fee, sign-off 10
   * - throughput on the workload
     - 25 Gb/s
     - 30.36 Gb/s by the bench's figure, which counts cycles at 1.0's period (32.4 Gb/s at 0.8 ns)
     - 6297fee, sign-off 10
   * - DRC, LVS, routing, grid, placement, frozen layout
     - nothing beyond a stock block's; recovery changes Vt flavours alone
     - pass; the frozen check counts 6,934 cells resized, none moved, added or removed, no net rerouted
     - 6297fee, sign-off 10
   * - function: bench, coverage, mutants, gate simulation, equivalence, crossings
     - pass
     - pass; the same mutant survivor as 1.0
     - 6297fee, sign-off 10

The hand-off views of the grade were written from this database and read
back, and its LEF abstract equals 1.0's (run record Views 03). After the
changes for release 1.1, ``make final`` still builds release 1.0's closed DEF
byte for byte as route 04 (checked on commit 6297fee).

Not checked
~~~~~~~~~~~

* Everything listed for release 1.0 holds here too: typical-only SRAM views,
  no antenna rules or LVS deck in the kit, no chip-level routing to the pins,
  the cut-down Murphi models and mutant 105.
* The sign-off DRC deck ran on 58 of the die's 288 windows of the grade's
  GDS in sign-off 10, and four further seeds brought the windows checked to
  170, with no rule failed (run record DRC windows 10). Seeds 10 and 13 later
  brought them to 199 (DRC windows 11), when 89 windows of the grade were not
  checked, 19 of them with half or more of their area outside the macros.
  Further seeds brought them to 222, every such window among them (DRC
  windows 12). The 66 left, of the 74 mostly under a macro, were never drawn.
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
holds its LEF abstract to release 1.0's. ``make power-breakdown
POWER_TABLE=...`` splits a sign-off run's power by unit and kind.

``make unit-picture VARIANT=gated`` draws release 1.2's final DEF
(``runs/kasai_msg_gated_units.png``, north at the top), each standard cell
coloured by its unit and the six SRAMs dark. AHB, the crossing and the
registers (yellow and amber) and the context unit (light blue) lie in bands A
and B with the PN memory, the injector (green) beside the key memory, the
cipher ring (blue) between its two round-key memories in band C, GHASH (pink)
beside the H memory, and the frame builder (vermilion) beside the template
memory in band D.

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

Targets
~~~~~~~

Each figure is from sign-off 12 on commit fe4d567 (``make signoff
VARIANT=gated`` on a clean checkout) unless the row names another run. The
final database is the closed block of route 07 after leakage recovery (run
record Recover 05). Every bound is the specification's, as for release 1.0.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - measured
     - commit, run
   * - power at the workload
     - at most 55.0 mW, 15% below 1.0's 64.7 mW, with 3 mW for each SRAM
     - 48.7 mW (48.656), of which 18.0 mW is the SRAMs' 3 mW, 5.7 mW the
       round-key memories' clocks, 9.9 mW flops, 9.2 mW logic and 5.0 mW the
       clock tree (estimate)
     - fe4d567, sign-off 12; Power 02
   * - size
     - 50,000 cells planned (100,000 limit)
     - 55,671 cells, 13,873 flops (1.0: 55,630)
     - fe4d567, sign-off 12
   * - setup, SS, TT and FF, both modes
     - no negative slack
     - func +4.6 / +163.5 / +246.3 ps at SS / TT / FF, shift +5.30 ns at SS;
       TNS 0 in every mode, clock and corner
     - fe4d567, sign-off 12
   * - hold, SS, TT and FF, both modes
     - no negative slack
     - func +37.3 / +19.8 / +10.9 ps at SS / TT / FF, shift +31.7 / +17.5 /
       +10.9 ps; every memory input +16.7 ps or more at FF
     - fe4d567, sign-off 12; ``make clock-report`` in its build
   * - memory clock gate enables
     - no negative slack, with propagated clocks
     - PN write gate +140.5 ps closed, +141.1 recovered; every gate +83.0 ps
       closed, +6.5 ps recovered
     - Route 07 (``make risk-report``), the same layout
   * - port budgets (340 ps, 380 ps, 1.25 ns; 4 ns in shift)
     - as the constraints state them
     - sdc and slack checks pass
     - fe4d567, sign-off 12
   * - port registers about their mean clock arrival
     - 30 ps
     - core_clk port registers within 4.3 ps of their mean at SS, 5.9 ps at TT
       and 7.7 ps at FF; insertion 453 to 475 ps at SS, skew 22.6 ps; memory
       clock pins 453 to 472 ps
     - fe4d567, ``make clock-report`` in sign-off 12's build
   * - port registers' mean arrival against release 1.0's (drop-in)
     - within 10 ps at SS, TT and FF
     - core_clk -1.7 / -1.1 / -0.7 ps, fabric_clk +6.8 / +5.0 / +4.2 ps
     - fe4d567, ``make clock-report`` in sign-off 12's build
   * - slew, capacitance
     - Liberty's limits (0.32 ns, 23.04 fF)
     - worst slew 0.298 ns, worst capacitance 3.87 fF at SS; none over
     - fe4d567, sign-off 12
   * - outline, pins and supply straps of release 1.0
     - the same abstract
     - die 73.71 x 351.27 um (25,892 um2); the LEF abstract equals 1.0's
       (run record Views 05)
     - fe4d567, sign-off 12
   * - static IR drop
     - 2% per rail, with each SRAM at 3 mW
     - VDD 0.73%, VSS 0.38% (estimate; each SRAM at its Liberty power plus 3
       mW)
     - fe4d567, sign-off 12
   * - leakage
     - no more than the closed database's 0.800 mW
     - 0.785 mW; logic cells 14.1 uW at TT after recovery, 35.8 uW before
     - fe4d567, sign-off 12; closed figure from Route 07
   * - Vt mix after recovery
     - SLVT at most 32%, RVT at least 30%, timing met
     - SLVT 0.05%, LVT 2.25%, RVT 97.70% (closed: 2.17%, 4.93%, 92.90%)
     - fe4d567, ``make vt-mix`` in sign-off 12's build; Recover 05
   * - first output beat
     - 40 cycles
     - 40 cycles, worst over the bench's runs, with no margin
     - fe4d567, sign-off 12
   * - throughput on the workload
     - 25 Gb/s
     - 30.48 Gb/s
     - fe4d567, sign-off 12
   * - scan shift at 100 MHz
     - every chain
     - 8 chains flushed on the routed netlist, every memory gate's scan enable
       on ``scan_en``
     - fe4d567, ``make scan-shift`` in sign-off 12's build
   * - DRC, LVS, routing, grid, placement, frozen layout
     - nothing beyond a stock block's; recovery changes Vt flavours alone
     - pass; the frozen check counts 4,066 cells resized, none moved, added or
       removed, no net rerouted
     - fe4d567, sign-off 12
   * - function: bench, coverage, mutants, gate simulation, equivalence,
       crossings
     - pass
     - pass; the gate assertions seen failing on each enable held high and
       held low (``make unit-gating``, run record Gating 01)
     - fe4d567, sign-off 12
   * - releases 1.0 and 1.1 unchanged
     - netlist and closed DEF byte for byte
     - both equal their references
     - fe4d567, Rebuild 01

The port registers' mean arrival stays within 6.8 ps of release 1.0's at
every corner, inside the 10 ps of a drop-in, so release 1.2 is a drop-in for
1.0, and the chip's tree needs no change. The integration notes give each SRAM's power beside 1.0's and the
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
  with no rule failed (run record DRC windows 11), when 78 windows with half
  or more of their area outside the macros, and 73 mostly under them, were
  not checked. Further seeds brought them to 219, every such window among
  them (DRC windows 12). The 69 left, of the 74 mostly under a macro, were
  never drawn.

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
spares are placed after global placement, and the flops are clocked from the
tree and stitched into the scan chains. The variant's settings are in ``flow/variant_spares.mk`` (the spare plan's script,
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
its hand-off views. ``make spare-list VARIANT=spares`` writes every spare
cell with its master, island, band, place, clock and state, and a summary,
to ``build/spares/backend/spares`` (``SPARE_START`` names an ECO's start
database, against which the spares used are listed).
``make spare-picture VARIANT=spares`` draws the layout with the spares marked
(``runs/kasai_msg_spares.png``).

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
PASS** with 30 checks passed and nothing open (record 17 of 17). Its abstract
equals 1.0's and its port registers' mean arrival lies within 8.6 ps of 1.0's,
so it is a drop-in for 1.0. On commit 5faf55e the netlists and closed DEFs of
releases 1.0, 1.1 and 1.2 rebuild byte for byte (run record Rebuild 02).

Targets
~~~~~~~

Each figure is from sign-off 13 on commit 5faf55e (``make signoff
VARIANT=spares`` on a clean checkout) unless the row names another run. The
final database is the closed block of route 08 after leakage recovery. Every
bound is the specification's; release 1.2's column is sign-off 12.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - 1.2
     - 1.3
     - commit, run
   * - spare cells
     - the specification's spare plan
     - none
     - 876 gates, 72 flops (4 on ``fabric_clk``) and 54 tie cells in 54
       islands, 121.9 um2; every flop on a scan chain
     - 5faf55e, Place 10; ``make spare-list``
   * - utilization, placed database
     - stated
     - 57.6%
     - 57.8%, of which spares 0.69% of the core less macros
     - 5faf55e, ``make check-placement``
   * - power at the workload
     - at most 55.0 mW, with 3 mW for each SRAM
     - 48.7 mW
     - 48.8 mW (48.754); the spares are tied and draw leakage alone
     - 5faf55e, sign-off 13
   * - leakage
     - no more than the closed database's (1.3: 0.815 mW)
     - 0.785 mW
     - 0.787 mW; logic cells 16.6 uW at TT after recovery, 54.7 uW before
     - 5faf55e, sign-off 13; closed figure from route 08
   * - size
     - 50,000 cells planned (100,000 limit)
     - 55,671 cells
     - 55,671 cells synthesized; 70,860 logic cells placed
     - 5faf55e, sign-off 13
   * - setup, func, SS / TT / FF
     - no negative slack
     - +4.6 / +163.5 / +246.3 ps
     - +4.8 / +163.6 / +241.0 ps; shift +5.39 ns at SS; TNS 0 everywhere
     - 5faf55e, sign-off 13
   * - hold, func, SS / TT / FF
     - no negative slack
     - +37.3 / +19.8 / +10.9 ps
     - +34.2 / +19.4 / +11.4 ps; every memory input +25.5 ps or more at FF
     - 5faf55e, sign-off 13; ``make clock-report``
   * - ECO-prone paths after recovery (SS)
     - one spare gate and its wire (plan: 100 ps reserve at read data and
       ``irq_core``, 60 ps floor in ``u_regs``)
     - not kept
     - read data +160.1 ps, ``irq_core`` +307.9 ps, decode +63.1 ps
     - 5faf55e, ``make risk-report RISK_STAGE=recovered`` (Route 08)
   * - slew, capacitance
     - 0.32 ns, 23.04 fF
     - 0.298 ns, 3.87 fF
     - 0.304 ns, 11.9 fF at worst; none over
     - 5faf55e, sign-off 13
   * - static IR drop
     - 2% per rail, each SRAM at 3 mW
     - VDD 0.73%, VSS 0.38%
     - VDD 0.42%, VSS 0.64% (estimate)
     - 5faf55e, sign-off 13
   * - Vt mix after recovery
     - SLVT at most 32%, RVT at least 30%
     - SLVT 0.05%, RVT 97.70%
     - SLVT 0.24%, LVT 2.87%, RVT 96.89% (closed 3.86%, 6.35%, 89.79%)
     - 5faf55e, ``make vt-mix``; Route 08
   * - core_clk insertion and skew at SS
     - stated
     - 453 to 475 ps, 22.6 ps
     - 449 to 468 ps, 18.2 ps
     - 5faf55e, ``make clock-report``
   * - port registers' mean arrival against release 1.0's (drop-in)
     - within 10 ps at SS, TT and FF, 30 ps window
     - core -1.7 / -1.1 / -0.7, fabric +6.8 / +5.0 / +4.2 ps
     - core -8.6 / -3.2 / -0.6, fabric +4.1 / +3.1 / +2.1 ps; window 5.7 /
       5.4 / 6.0 ps
     - 5faf55e, ``make clock-report``
   * - first output beat, throughput
     - 40 cycles, 25 Gb/s
     - 40, 30.48 Gb/s
     - 40 cycles, 30.48 Gb/s
     - 5faf55e, sign-off 13
   * - scan shift at 100 MHz
     - every chain, spare flops included
     - 8 chains
     - 8 chains of 1,975 or 1,976 flops (7 on ``core_clk``) and 118 on
       ``fabric_clk``, flushed on the routed netlist
     - 5faf55e, ``make scan-shift``
   * - LEF abstract against release 1.0's
     - equal
     - equal
     - equal (run record Views 06)
     - 5faf55e, ``make views-compare``
   * - DRC, LVS, routing, grid, placement, frozen layout
     - nothing beyond a stock block's
     - pass
     - pass; recovery resized 6,246 cells, moved, added and removed none
     - 5faf55e, sign-off 13
   * - function: bench, coverage, mutants, gate simulation, equivalence,
       crossings
     - pass, as for 1.2
     - pass
     - pass; equivalence proves every register, the spare flops included
     - 5faf55e, sign-off 13
   * - releases 1.0, 1.1 and 1.2 unchanged
     - netlist and closed DEF byte for byte
     - 1.0 and 1.1 equal
     - all three equal their references
     - 5faf55e, Rebuild 02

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
* The sign-off DRC deck has checked 216 of the 288 windows of release 1.3's
  GDS over its seeds, with no rule failed. Three windows with half or more
  of their area outside the macros (c0r30, c1r11, c5r14), and 69 mostly
  under them, were never counted; two seeds that hold the three were still
  running when this was written (run record DRC windows 13). On ECO 01's GDS
  all 20 windows whose wiring differs from 1.3's were checked.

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

ECO 01
------

ECO 01 rehearses a metal-only change on release 1.3: the register
``NEXT_MISSING_ENABLE`` at 0x001C, which selects the ``NEXT_MISSING`` bits
that drive ``irq``. It is not a release. ``make signoff VARIANT=spares`` builds
it after release 1.3's sign-off from release 1.3's recovered database (run
record ECO 01, ``mk/eco01.mk``) and signs it off with release 1.3's goals
(sign-off 14).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 01
     - commit, run
   * - start
     - release 1.3's recovered DEF and GDS, SHA-256 as in
       ``eco/eco01/start.sha256``
     - 5faf55e, ``make eco01-start``
   * - spares used
     - 111 in band A (16 flops, 95 gates); 249 of band A's 360 left
     - 5faf55e, ECO 01
   * - cells added, removed, resized, moved; flavours changed
     - 0, 0, 0, 0; none
     - 5faf55e, sign-off 14 (frozen)
   * - nets changed
     - 194, all in band A, routed on M2 to M7; every other net's wiring,
       the supply grid, pins and base layers unchanged
     - 5faf55e, ``make eco01-wiring``; sign-off 14 (frozen)
   * - sign-off with release 1.3's limits and goals, patched bench and RTL
     - **SIGNOFF PASS** kasai_msg-eco01, 29 checks; setup +4.8 / +163.6 /
       +241.1 ps and hold +34.2 / +19.4 / +11.4 ps at SS / TT / FF; 48.755 mW,
       leakage 0.787 mW; 12 bench runs; equivalence with the patched RTL
       synthesized again, 13,945 registers
     - 5faf55e, sign-off 14
   * - paths the change lengthens (SS)
     - register read data +160.1 to +37.6 ps, ``irq_core`` +307.9 to +192.5
       ps; every other risk class within 0.2 ps
     - 5faf55e, ``make risk-report`` on the ECO's layout
   * - own scripts on the ECO's layout
     - clock report (port registers' mean within 0.1 ps of 1.3's, -8.5 ps
       from 1.0's at SS), Vt mix unchanged, scan shift of 8 chains, no
       control output unknown after reset: all pass
     - 5faf55e, ``make eco01-scripts``

Building
~~~~~~~~

On a release 1.3 build that exists, ``make eco01 VARIANT=spares`` builds
the ECO alone in ``build/eco01`` (``make eco01-source`` for the patched
sources, ``make eco01-synth`` for their synthesis, and ``make eco01-layout``,
which checks the start with ``make eco01-start`` and ends with ``make
eco01-wiring``). ``make eco01-signoff VARIANT=spares`` then runs the whole
sign-off of its layout as ``kasai_msg-eco01`` and the project's own scripts
on it (``make eco01-scripts``). ``make spare-list VARIANT=spares
SPARE_DEF=... SPARE_START=...``, given the ECO's DEF and release 1.3's
recovered DEF, lists the spares that it used.

Not checked
~~~~~~~~~~~

* ECO 01's GDS was checked only in its own sign-off's draw of 58 windows.
  The windows whose wiring ECO 01 changed were not drawn on purpose.
* The project's own equivalence job (``make equivalence`` with the ECO's
  netlist, the patched RTL and its synthesis) ran out of its 1,200 s budget
  without an answer. The ECO's equivalence rests on sign-off's ``equiv`` and
  ``rtl`` checks, which proved every register (run record Sign-off 14).
* Everything listed for release 1.3 holds here too.

Release 2.0
-----------

Release 2.0 is release 1.3's netlist, spare cells and ECO reserve on an
outline derived for a die of at most 23,300 um2 (the plan's section
"Release 2.0 outline"). ``VARIANT=compact`` selects it. It builds in
``build/compact`` and signs off as ``kasai_msg-compact``. Its outline, pin
places and supply straps are its own, so it is a derivative and not a
drop-in for releases 1.0 to 1.3, and its clock report holds the port
registers to no earlier release's means; its own means are in the
integration notes. ECO 01 is replayed on it in the same ``make signoff``
(run records ECO 02 and Sign-off 16).

Release 2.0 is commit f8ffca1. ``make signoff VARIANT=compact`` on a clean
checkout of it gave **SIGNOFF PASS** for ``kasai_msg-compact`` (sign-off 15),
and releases 1.0 to 1.3 rebuild byte for byte on it (Rebuild 03).

Building
~~~~~~~~

From a clean checkout::

    make signoff VARIANT=compact

builds release 2.0 in ``build/compact``: synthesis, the closed and the
recovered database, the whole sign-off as ``kasai_msg-compact`` and the
project's own scripts. It then checks the recovered DEF and GDS against
``eco/eco01/start_compact.sha256``, replays ECO 01 on them and signs the
replay off as ``kasai_msg-eco01-compact`` (``mk/eco01.mk``). ``make
views views-check VARIANT=compact`` writes and reads back the hand-off views,
``make views-compare VARIANT=compact VIEWS_REFERENCE_LEF=<1.0's LEF>
VIEWS_DERIVATIVE="69.984 332.64"`` checks the abstract as a derivative of
1.0's, and ``make spare-list spare-picture VARIANT=compact`` lists and draws
the spares.

Targets
~~~~~~~

Each figure is from sign-off 15 on commit f8ffca1 and the project's own
scripts in the same run, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - 2.0
   * - die area
     - at most 23,300 um2
     - 23,279 um2 (69.984 by 332.64 um)
   * - starting utilization
     - the plan's 63.6%, within 2 points
     - 63.6% at the floorplan, 67.2% placed (Place 11)
   * - setup, func, SS / TT / FF
     - no negative slack
     - +5.2 / +156.0 / +233.9 ps, TNS 0
   * - hold, func and shift, SS / TT / FF
     - no negative slack
     - +28.3 / +18.1 / +10.1 ps, TNS 0
   * - setup, shift, SS / TT / FF
     - no negative slack
     - +5.43 / +5.59 / +5.69 ns
   * - port budgets (340 ps, 380 ps, 1.25 ns; 4 ns in shift)
     - as the constraints state them
     - pass, outputs +55.0 ps at SS
   * - port registers about their mean clock arrival, SS / TT / FF
     - 30 ps
     - 4.8 / 6.6 / 10.2 ps from the mean (spread 9.3 / 11.3 / 15.2 ps)
   * - memory inputs, worst hold at SS / TT / FF
     - no negative slack
     - +89.6 / +45.2 / +17.9 ps (own clock report)
   * - slew, capacitance
     - Liberty's limits (0.32 ns, 23.04 fF)
     - 0.3035 ns, 9.19 fF at SS (10.6 fF at FF)
   * - static IR drop, VDD / VSS
     - 2% per rail, with each SRAM at 3 mW
     - 1.15 / 0.47%
   * - power at the workload
     - at most 55.0 mW
     - 49.318 mW
   * - leakage
     - at most 0.815117 mW, release 1.3's goal
     - 0.787 mW; logic cells at TT 45.9 uW closed, 16.8 uW recovered (1.3:
       54.7 and 16.6)
   * - Vt mix after recovery, SLVT / LVT / RVT
     - SLVT at most 32%, RVT at least 30%, timing met
     - 0.30 / 2.99 / 96.71% (closed 3.24 / 5.34 / 91.42%)
   * - first output beat, throughput
     - 40 cycles, 25 Gb/s
     - 40 cycles, 30.48 Gb/s
   * - scan shift at 100 MHz
     - every chain, spare flops included
     - 8 chains
   * - spare cells
     - the specification's spare plan, reach as on 1.3 or shorter
     - 948 in 54 islands; reach A 8.8, B 15.3, C 18.8, D1 17.4, D2 17.2 um
       (1.3: 8.6, 18.0, 25.5, 20.7, 17.7), band A 0.2 um longer (Place 11)
   * - DRC, LVS, routing, grid, placement, frozen layout
     - nothing beyond a stock block's
     - pass (the deck on 48 of 238 windows)
   * - function: bench, coverage, mutants, gate simulation, equivalence,
       crossings
     - pass
     - pass
   * - LEF abstract
     - the plan's size, pins on their edges in 1.0's order, straps
     - derivative check passed (Views 07)

Not checked
~~~~~~~~~~~

* DRC windows: 122 of release 2.0's 238 windows checked over seeds 0, 2, 3
  and 1, every run passed; 42 wired windows and 74 mostly under a macro
  were never checked (run record DRC windows 14).
* Band A's spare reach is 0.2 um longer than on release 1.3 (Place 11).
* The project's own equivalence job (``make equivalence VARIANT=compact``)
  ran on the work tree's placed netlist, which the clean build's equals, and
  found it equivalent to the RTL with registers compared free from a reset,
  as for release 1.3; it was not run inside the clean checkout.

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 01 as replayed on it and ECO 03, which
adds ``ICV_ERROR`` to ``CTRL`` of each stream: a frame whose descriptor enters
the context pipeline while its stream's bit is set leaves with bit 0 of the
last octet of its ICV inverted, for negative tests of the MACsec receiver
under test. ECO 03 is an all-layer functional ECO on the routed database of
the replay: 169 new cells in free sites, no start cell moved, five start
cells given a faster flavour of the same footprint, 278 fillers under the new
cells removed and the gaps beside them filled again, 576 nets
routed, and 2.0's spares left free. It carries the five VDD via stacks of the
IR trace of release 2.0. It is a drop-in for 2.0: same outline, pins, supply
straps and abstract, and its port registers' means stay within 0.4 ps
of 2.0's. It signs off as ``kasai_msg-eco03`` (run records ECO 03 and
Sign-off 19).

Building
~~~~~~~~

From a clean checkout, ``make signoff VARIANT=compact`` builds release 2.0,
replays ECO 01 on it, and then builds ECO 03 on the replay
(``mk/eco03.mk``): the sources with ECO 01's and ECO 03's patches, their
synthesis (the netlist that equivalence compares with), the layout stage in
``build/compact/eco03`` and its sign-off with the project's own scripts. On an
existing replay, ``make eco03 VARIANT=compact`` builds ECO 03 alone and ``make
eco03-signoff VARIANT=compact`` signs it off. ``make views views-check
VARIANT=compact VIEWS_FROM=build/compact/eco03/flow/eco03
VIEWS_DIR=build/compact/eco03/views`` writes and reads back its views, and
``make views-compare`` with 2.0's abstract as ``VIEWS_REFERENCE_LEF`` checks
the drop-in.

Targets
~~~~~~~

Each figure is from sign-off 19, the work tree's sign-off of ECO 03's layout
as the stage of 37174b2 builds it, and the project's own scripts on the same
layout, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - 2.1
   * - die area
     - at most 23,300 um2
     - 23,279 um2, 2.0's outline
   * - setup, func, SS / TT / FF
     - no negative slack
     - +1.6 / +155.4 / +233.4 ps
   * - hold, func and shift, SS / TT / FF
     - no negative slack
     - +16.2 / +8.0 / +0.8 ps, TNS 0
   * - setup, shift, SS / TT / FF
     - no negative slack
     - +5.43 / +5.59 / +5.69 ns
   * - port budgets
     - as the constraints state them
     - pass
   * - port registers' mean against 2.0's committed means, SS / TT / FF
     - within 10 ps, window 30 ps
     - within 0.4 ps of them (core +0.4 / +0.2 / +0.2 ps, fabric 0.0 at SS / TT / FF)
   * - slew, capacitance
     - Liberty's limits
     - pass
   * - static IR drop, VDD / VSS
     - at most 2% with each SRAM at 3 mW
     - VDD 0.42% (2.92 mV), VSS 0.47% (3.3 mV); 2.0: 1.15% / 0.47%
   * - power, leakage
     - at most 55.0 mW, 0.815117 mW
     - 49.348 mW, leakage 0.787 mW
   * - Vt mix, SLVT / LVT / RVT
     - SLVT at most 32%, RVT at least 30%
     - 0.31 / 2.98 / 96.71% (own Vt mix: pass)
   * - first output beat, throughput
     - 40 cycles, 25 Gb/s
     - 40 cycles, 30.48 Gb/s
   * - scan shift at 100 MHz
     - every chain, the new flops included
     - 8 chains, 48 new flops included (lengths 1,976, 1,983, 1,978, 1,976, 1,985, 1,987, 1,990 and 118)
   * - ``[frozen]``: outline, pins, pin order, placement, clock tree, every
       layer except the listed nets
     - unchanged
     - pass; 169 cells added, none removed or moved, 5 resized (start cells
       given a faster flavour; fillers are not counted, and the project's
       wiring check holds them to their list), 577 nets rerouted
   * - DRC, LVS, routing, grid
     - nothing beyond a stock block's
     - pass (the deck on the sign-off's own windows), LVS 7 of 7
   * - function: bench (12 runs), coverage, mutants, gate simulation,
       equivalence with the patched RTL, crossings
     - pass
     - pass: bench 12 runs, lines 99.6%, branches 98.9%, mutants 100% and 95% of the control set, gate simulation, equivalence with the patched RTL synthesized again, crossings
   * - LEF abstract
     - 2.0's
     - equal to 2.0's: size, pins and straps (``views-compare``); every
       hand-off view of 2.1 written and read back (``views-check``)

Not checked or not met
~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF is +0.8 ps on the frame queue's new flop into
  ``u_context.out_frame[125]``: it passes, with no margin.
* Release 2.1 was signed off in the work tree only (sign-off 19, recorded).
  One clean ``make signoff VARIANT=compact`` of a single commit that signs
  off 2.0, the replay and 2.1 together, and the ``--release`` run for 2.1,
  were not made, and the hand-off views were written from sign-off 18's
  layout, not from this one.
* DRC windows: 121 of the 136 windows whose layout differs from 2.0's were
  checked on 2.1's GDS over seeds 0, 3, 4, 5, 6, 9 and 10, all passing; two
  wired windows and 13 under a macro were not (run record DRC windows 15).
  Release 2.0's 42 wired windows were not run.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL with the three function mends of ECO 04:
round keys of one AN never serve another AN's frames (an install of the
current AN + 2 is rejected, and a stream whose current AN's round-key storage
another AN filled last drops its descriptors until that AN is installed
again), a descriptor is ordered from the cycle in which the port takes it (the
port takes one only with room in the frame queue, and a packet-number access
or an install waits for every descriptor taken before it), and
``FRAMES_SENT`` counts at the port. It is laid out anew by release 2.0's flow
on 2.0's outline, band edges, macro places, pins and supply grid, with a
2.16 um placement keep-out beside the pin edges of the packet-number and ring
memories and a fourth clock trunk stage, and it is a drop-in for 2.0. It
signs off as ``kasai_msg-mended`` (run records ECO 04, Route 10, Sign-off
20 and Sign-off 21).

Building
~~~~~~~~

From a clean checkout, ``make signoff VARIANT=mended`` makes the copy of the
sources with the patches of ECO 01, ECO 03 and ECO 04, synthesizes it, builds
the closed and recovered database in ``build/mended``, signs it off and runs
the project's own scripts. ``make views views-check VARIANT=mended`` writes and
reads back its views, ``make views-compare VARIANT=mended`` with 2.0's
abstract as ``VIEWS_REFERENCE_LEF`` checks the drop-in, and ``make
spare-picture VARIANT=mended`` draws the README's picture.

Targets
~~~~~~~

Each figure is from sign-off 21, the sign-off of the recovered database that
one clean ``make signoff VARIANT=mended`` of c6bd778 built in a clone, and
the project's own scripts in the same command, unless the row names another
run. That database is sign-off 20's byte for byte (79dade2, in the work
tree), and every figure equals sign-off 20's.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - 2.2
   * - die area
     - at most 23,300 um2
     - 23,279 um2, 2.0's outline
   * - setup, func, SS / TT / FF
     - no negative slack
     - +5.0 / +158.6 / +237.4 ps
   * - hold, func and shift, SS / TT / FF
     - no negative slack
     - func +34.9 / +20.0 / +11.0 ps, shift +29.3 / +15.9 / +11.0 ps
   * - setup, shift, SS / TT / FF
     - no negative slack
     - +5.42 / +5.59 / +5.68 ns
   * - port budgets
     - as the constraints state them
     - pass, outputs +41.5 ps at SS
   * - port registers' mean against 2.0's committed means, SS / TT / FF
     - within 10 ps, window 30 ps
     - core +0.4 / +1.7 / +2.1 ps, fabric +0.3 / +0.1 / -0.1 ps
   * - slew, capacitance
     - Liberty's limits
     - pass (0.2804 ns, 5.31 fF at SS)
   * - static IR drop, VDD / VSS
     - at most 2% with each SRAM at 3 mW
     - VDD 0.92% (6.43 mV), VSS 0.42% (2.97 mV)
   * - power, leakage
     - at most 55.0 mW, 0.815117 mW
     - 49.726 mW, leakage 0.787 mW
   * - Vt mix, SLVT / LVT / RVT
     - SLVT at most 32%, RVT at least 30%
     - 0.33 / 3.23 / 96.44% (own Vt mix: pass)
   * - first output beat, throughput
     - 40 cycles, 25 Gb/s
     - 40 cycles, 30.48 Gb/s
   * - scan shift at 100 MHz
     - every chain, spare flops included
     - 8 chains of 1,992, 1,992, 1,992, 1,991, 1,991, 1,991, 1,991 and 118 flops, spare flops included
   * - DRC, LVS, routing, grid
     - nothing beyond a stock block's
     - pass, 0 router violations, LVS 7 of 7
   * - function: bench (12 runs), coverage, mutants, gate simulation,
       equivalence, crossings
     - pass
     - pass: bench 12 runs, lines 99.6%, branches 99.1%, mutants 100% and
       95% of the control set by the bench alone; with the rules testbench's
       3 runs the seed-1 draw catches 30 of 30 and 20 of 20 (Bench 01)
   * - LEF abstract
     - 2.0's
     - equal to 2.0's: size, pins and straps (``views-compare``); every
       hand-off view written and read back (``views-check``, sign-off 20's
       database)
   * - DRC windows beyond sign-off's own
     - every wired window
     - 159 of 159 wired windows and 175 of 238 in all, eleven further seeds
       (DRC windows 16)

Not checked or not met
~~~~~~~~~~~~~~~~~~~~~~

* ``signoff run --release`` gave SIGNOFF PASS on sign-off 21's build with 29
  checks. The lock check does not apply in that clone; it passed in the work
  tree's sign-off 20 and its ``--release`` run (30 checks).
* The four-state simulator fails one of 2.2's 12 bench runs
  (``next_missing_enable,then=icv_error``, Bench 01). The context unit's
  assertion on the usable bit fails for 158 cycles while stream 9 is enabled
  on an AN whose round-key storage no install has filled since power-up.
  The record of that storage is then unknown, as the interface allows, and
  no frame of the stream is sent in that time. Two-state simulation passes.
* The Murphi models of 2.2 (design review, "Release 2.2 models") found that
  a rejected install of the current AN + 2, or an install cut by a core
  reset, leaves an AN with its old key and a newly written packet number. The
  plan's software rules now count such an AN as holding no complete key until
  its install is done; without that rule a packet number goes out twice
  under one key. No bench test covers the rule, the time at which the record
  is written, or the port held closed for an access.
* It keeps 2.0's supply grid, so the rails beside the macros that IR trace
  01 found on 2.0 have no via stacks again (VDD 0.92%, within the limit;
  2.1's five via stacks are not carried).
* 63 DRC windows mostly under a macro were never checked on 2.2's GDS
  (DRC windows 16).
* ECO 04's own record and Bench 01 list what the tests do not cover. The
  survivor of sign-off's draw, the reset value of bit 0 of ``issue_kind``,
  is not observable at the ports and has no test.
