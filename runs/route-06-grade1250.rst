Route 06: the 1.25 GHz grade on release 1.0's bands and pins
============================================================

Sign-off 09 found the grade's pins and one M8 strap apart from release 1.0's.
This build keeps 1.0's band edges (and so its macro slots and grid) and
places the signal pins from 1.0's closed DEF (``flow/pins_release10.tcl``).
It ran inside the clean checkout of 6297fee (``make signoff GRADE=1250
FLOW_THREADS=8``, sign-off 10), with nothing else changed.

The floorplan had 1.0's 327 pins, supply pins included, to the database unit.
With the pins fixed where 1.0's placement had put them, global placement
started further from timing (-305.3 ps, 100 failing endpoints, against
-115.7 ps in route 05), and the placement repair ended at +31.0 ps, as in
route 05 (+30.7 ps). Band utilization after repair was 59.5% (A), 61.6% (B),
44.0% (C), 61.3% (D1) and 59.3% (D2).

Risk classes
------------

``make risk-report GRADE=1250`` on this build, each class's worst setup slack
at SS in ps (ideal clocks at placement, propagated clocks and sign-off's
extraction on the routed layouts):

.. list-table::
   :header-rows: 1

   * - class
     - placed, 853 ps
     - placed, 800 ps
     - closed, 800 ps
     - recovered, 800 ps
   * - S-box depth
     - +106.4
     - +53.1
     - +37.4
     - +5.0
   * - MixColumns depth
     - +190.2
     - +136.9
     - +125.7
     - +77.9
   * - state loop between the units
     - +106.4
     - +53.1
     - +37.4
     - +5.0
   * - round-key read and its wire
     - +347.7
     - +294.4
     - +262.6
     - +262.6
   * - H into the GHASH multiplier
     - +181.8
     - +128.5
     - +74.6
     - +9.9
   * - packet-number loop
     - +84.3
     - +31.0
     - +31.4
     - +5.0
   * - input ports
     - +183.2
     - +129.9
     - +16.6
     - +0.4
   * - output ports
     - +140.6
     - +87.3
     - +66.4
     - +8.7

The port classes are read against the mean clock arrival as a session with
two corners loaded takes it, up to 49 ps worse than sign-off (Correlation
02). Sign-off 10 reads them better than the register classes, and its worst
path is the state loop.

Tree, routing and ECO
---------------------

The tree gave ``core_clk`` 422.8 to 434.6 ps with 11.8 ps of skew, and the
repair after it left +16.7 ps with 4,408 hold buffers (73 more for shift).
Global routing had no overflow and detailed routing no marker. Before the ECO
the routed block read +16.5 ps setup and +8.4 ps hold on sign-off's
extraction. The ECO added 1,321 and 1,206 hold buffers and ended at +16.6 ps
setup and +10.9 ps hold.

.. list-table::
   :header-rows: 1

   * - figure
     - route 05, second pass
     - route 06
   * - placement, before / after repair (ps)
     - -115.7 / +30.7
     - -305.3 / +31.0
   * - core_clk latency, skew at the tree (ps)
     - 428.6 to 449.4, 20.8
     - 422.8 to 434.6, 11.8
   * - hold buffers (tree repair, ECO func, ECO shift)
     - 3,871, 1,365, 1,262
     - 4,408, 1,321, 1,206
   * - setup / hold before the ECO (ps)
     - +12.1 / +8.1
     - +16.5 / +8.4
   * - setup / hold after the ECO (ps)
     - +12.2 / +10.4
     - +16.6 / +10.9
   * - closed database, sign-off's setup at SS / hold at FF (ps)
     - +19.4 / +10.4 (sign-off 08)
     - +23.3 / +10.9 (sign-off 10, closed layout)
   * - closed leakage (mW)
     - 0.827179
     - 0.817126
