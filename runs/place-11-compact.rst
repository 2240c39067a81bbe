Place 11: release 2.0, the outline for a die of at most 23,300 um2
==================================================================

Release 2.0 is release 1.3's netlist (synthesis gave it byte for byte,
``8e9c04bd...``) with 1.3's spares and ECO reserve on the outline of the
plan's section "Release 2.0 outline": a core of 65.664 by 328.32 um, a die of
69.984 by 332.64 um (23,279 um2), and band C at its memories' height. The
floorplan was judged at placement and at global route against release 1.3
(Place 10 and Route 08) five times. Each run is ``make place`` and ``make
grt VARIANT=compact`` with ``FLOW_THREADS=8``, in a build folder of its own,
except run 2 (4 threads). Runs 1, 3, 4 and 5 were carried on to the closed and
recovered database (``make recover``).

.. list-table:: Floorplans tried
   :header-rows: 1

   * - run
     - bands
     - spare islands
     - what it showed
   * - 1
     - A, B, D1, D2 at one utilization of their synthesized cells with scan
       (67.0%), C at its memories' height
     - 1.3's lattice
     - no overflow, tightest gcells 118% in band C's channel; band A placed
       at 74.8%; band C's upper west corner 36 um and band D2 27 um from an
       island (1.3: 26 and 18 um)
   * - 2
     - as run 1
     - chosen for reach
     - 1 track of overflow at (38.8, 310.7) um, the boundary of bands A and
       B, under band A at 75.9%
   * - 3
     - each band's cells grown by what placement, spares and repair added
       to it on 1.3 (A 1.136, B 1.079, C 1.074, D1 1.057, D2 1.055)
     - chosen for reach
     - no overflow, tightest 115%, 1.0% of the die above 100%; two islands
       spread up to 3.5 um over their band's edge
   * - 4
     - as run 3
     - sites 4 um inside their band
     - no overflow; the tree's repair carried whole islands up to 44 um out
       of their sites (D1_03), most into the channels between the bands
   * - 5
     - as run 3
     - as run 4, fixed where placement left them before the tree
     - no overflow, tightest 113% (band B), 1.4% of the die above 100%,
       placed +57.9 ps; every island within 3.4 um of its site after
       routing; the release (Route 09)

Run 1 followed the plan's first derivation: band C keeps 86.40 um and the
other four bands share the rest at one utilization. It placed with +43.8 ps
and routed globally without overflow, the tightest area at 118% in the
ring's channel beside the odd round-key memory ((22.8, 226.9) um) and 4.7% of
the die above 100%, against 117% and 2.8% on release 1.3. It closed and
recovered, and a whole sign-off of its recovered database passed every check
but ``record`` (``runs/signoff.csv`` had no row for ``kasai_msg-compact``):
setup +5.1 ps, hold +10.3 ps, power 49.145 mW. Two things kept it from being
the release. Band A placed at 74.8% against 70% to 72% in bands B, D1 and D2,
since its 18 spare islands and the port and crossing buffers grow it most.
And release 1.3's island lattice, on the narrower bands, left points of band
C 36 um and of band D2 27 um from their nearest island, against 25.5 and
17.7 um on 1.3, by ``make spare-list`` with the bands of each floorplan.

Run 2 chose the island sites for reach (``flow/spare_sites.tcl``). Global
routing at 4 threads then ended one track over at the boundary of bands A and
B, where about 1,500 bits of registered buses cross from band A (place 08),
with band A at 75.9%.

Run 3 sized each band from its cells grown by the factor that placement, the
spares and repair added to that band on release 1.3 (its placed utilization
over its utilization at the floorplan, Place 10), so that the bands place at
one utilization: band A grew by 1.35 um and the others gave up 0.5 to 1.4 um.
Every band then placed at 71% to 73% and band C at 49%, the tightest area fell
to 115% (in band D1, below the odd round-key memory's south-east corner) and
the share of the die above 100% to 1.0%. Its recovered database failed the
spare list: island B_07, whose site was 1.5 um inside band B's top edge,
spread over the edge into band A by up to 3.5 um, and D1_03 by 0.8 um.

Run 4 kept the sites 4 um inside their band. Its placement was clean (every
island within 3.4 um of its site), but the tree's repair carried whole islands
away: D1_03 44 um, D2_13 34 um, eight islands more than 19 um. Its repair
re-placed the cells to relieve its fullest tracks (``The cells were placed
again: wire -4.1%, the fullest tracks at 105% for 111%``), a step that release
1.3's sparser bands never reached, and the spare cells, which carry no timing,
went wherever the space was. On release 1.3 no island moved more than 3.6 um
in the same stage. Run 5 fixes every spare cell where placement left it
before the tree is built (``SPARE_HOLD``, ``flow/cts.tcl``).

Run 5 placed with +57.9 ps and routed globally with no overflow, the tightest
area at 113% in band B ((30.8, 265.6) um) and 1.4% of the die above 100%;
band C's channel stayed below that. Every island stayed within 3.4 um of its
site through routing, and ``make spare-list VARIANT=compact`` found every
spare in its band. Its closure and recovery are Route 09. The runs' figures
at global route differ by a few points between runs 3 to 5 because the tree
and its repair differ; none of them had overflow.

Reach of each band (``make spare-list`` with each release's floorplan data:
the farthest point of a row in the band's open area from the centre of its
nearest island):

.. list-table::
   :header-rows: 1

   * - band
     - islands
     - 1.3 (um)
     - run 1 (um)
     - run 5 (um)
   * - A
     - 18
     - 8.6
     - 7.7
     - 8.8
   * - B
     - 10
     - 18.0
     - 17.9
     - 15.3
   * - C
     - 6
     - 25.5
     - 36.1
     - 18.8
   * - D1
     - 6
     - 20.7
     - 19.5
     - 17.4
   * - D2
     - 14
     - 17.7
     - 26.7
     - 17.2

Band A's reach on run 5 is 0.2 um longer than on release 1.3 (about 0.2 ps of
wire at SS), because run 4 kept every site 4 um inside its band, which moves
band A's corner islands away from the corners of a band only 21 um tall. The
4 um answered the spread of run 3, which the tree's repair caused and which
``SPARE_HOLD`` now prevents, so a smaller margin would likely do; it was not
tried. The run 1 figures are from the earlier measure without row-snapped
keep-outs, which reads band C's top sliver above its memories (0.24 um, no
row) as open.

Judgement against release 1.3
-----------------------------

Risk classes at SS by the project's risk report (``make risk-report
RISK_STAGE=place``, ideal clocks), placed timing and global route. The
report's placed figures of runs 2 and 3 were lost: a later report run on
their folders placed them again with the scripts of run 4.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (Place 10)
     - run 1
     - run 5
   * - S-box (ps)
     - +47.5
     - +50.1
     - +75.0
   * - state loop
     - +47.5
     - +50.1
     - +75.0
   * - MixColumns
     - +196.5
     - +164.4
     - +165.2
   * - round-key read
     - +352.1
     - +357.2
     - +357.0
   * - H into GHASH
     - +107.6
     - +115.8
     - +120.7
   * - PN loop
     - +50.6
     - +48.9
     - +70.0
   * - input ports
     - +178.8
     - +187.5
     - +186.6
   * - output ports
     - +120.0
     - +121.9
     - +134.8
   * - PN write gate
     - +243.0
     - +285.7
     - +70.0W
   * - memory gates
     - +166.4
     - +171.7
     - +184.4
   * - placement repair, worst setup (ps)
     - +43.6
     - +43.8
     - +57.9
   * - global route overflow (tracks)
     - 0
     - 0
     - 0
   * - tightest area, share of the die above 100%
     - 117% (band C), 2.8%
     - 118% (band C), 4.7%
     - 113% (band B), 1.4%
   * - utilization at the floorplan, placed (check-placement)
     - 54.6%, 57.8%
     - 63.6%, 67.1%
     - 63.6%, 67.2%

Placed utilization of each band (placement report, taps, spares and repair
buffers included):

.. list-table::
   :header-rows: 1

   * - band
     - 1.3
     - run 1
     - run 2
     - run 3
     - run 4
     - run 5
   * - A
     - 63.6%
     - 74.8%
     - 75.9%
     - 71.2%
     - 70.1%
     - 70.1%
   * - B
     - 62.1%
     - 72.0%
     - 72.2%
     - 71.5%
     - 71.4%
     - 71.4%
   * - C
     - 44.2%
     - 49.0%
     - 48.9%
     - 49.1%
     - 48.9%
     - 48.9%
   * - D1
     - 60.6%
     - 71.3%
     - 71.9%
     - 73.4%
     - 72.2%
     - 72.2%
   * - D2
     - 59.9%
     - 70.2%
     - 70.5%
     - 71.7%
     - 71.3%
     - 71.3%

The layout picture of release 2.0 with the units coloured and the spares
marked is ``runs/kasai_msg_compact_spares.png``, at the scale of release
1.3's ``runs/kasai_msg_spares.png`` (``make spare-picture``).
