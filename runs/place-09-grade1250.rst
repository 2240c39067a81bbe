Place 09: the 1.25 GHz grade placed
===================================

The grade is the frozen RTL synthesized and placed with an 800 ps core period
(``make place GRADE=1250``), on release 1.0's outline, bands, pins and grid.
Synthesis at 800 ps gave 56,556 cells against 1.0's 55,630, with 1,706 SLVT
cells against 1,130 and 8,596 um2 of cell area against 8,550. Its own
estimate of the layout missed the clock by 77 ps (1.0: 21 ps at 853 ps), on
the output slice's select into ``tx_tdata``.

Placement was timed at SS with the scan flops swapped in and stitched, the
clock gates in place, 5% OCV and the uncertainties of the functional
constraints, with ideal clocks and placement wires. After global placement the
worst core path was -115.7 ps (158 endpoints, TNS -7,050.8 ps). The placement
stage's setup repair, which resizes and moves cells between flavours, left
+30.7 ps and no failing endpoint (``place_timing_repaired.txt``). The fabric
clock kept +567.0 ps. Band utilization after repair was 61.3% (A), 62.0% (B),
44.1% (C), 61.4% (D1) and 59.9% (D2), with every unit's cells inside its own
band.

Risk classes
------------

``make risk-report GRADE=1250 RISK_PERIODS="853.333 800"`` timed the placed
database of the grade at both periods. Each class is the worst setup path
between the registers, macros or ports named in ``flow/risk_classes.tcl``.

.. list-table::
   :header-rows: 1

   * - class
     - at 853 ps (ps)
     - at 800 ps (ps)
     - worst path at 800 ps
   * - S-box depth (into ``substituted_q``)
     - +106.1
     - +52.7
     - unit 1 ``out_block`` to unit 0 ``substituted_q``
   * - MixColumns depth (``substituted_q`` to ``out_block``)
     - +186.6
     - +133.3
     - inside unit 1
   * - state loop between the units
     - +106.1
     - +52.7
     - the S-box path above
   * - round-key read and its wire
     - +325.9
     - +272.6
     - odd round-key memory to unit 0 ``out_block``
   * - H into the GHASH multiplier
     - +196.5
     - +143.2
     - H FIFO read pointer to ``u_ghash.digit``
   * - packet-number loop
     - +84.0
     - +30.7
     - PN memory read data, +1, back to its write data
   * - input ports
     - +182.4
     - +129.1
     - ``desc_valid`` to the descriptor slice
   * - output ports
     - +133.4
     - +80.1
     - output slice select to ``tx_tdata``

Every class met 800 ps at placement by more than 3.8% of the period, so no
class needed a fix before routing, and the run went on to the clock tree and
routing unchanged (route 05). The packet-number loop binds: it runs from the
register file's read data through the 64-bit increment and the forwarding
multiplexer back to its write data in one cycle, as the specification
requires for back-to-back descriptors of one stream. The round units, which
the specification names as the main risk, keep more than 50 ps because each
round is split over two registers (SubBytes, then MixColumns with
AddRoundKey).

The numbers are those of the second placement of the grade, which added the
scan output buffers of route 05. The first placement read the same within
5.4 ps in every class (packet-number loop +30.1 ps, state loop +70.3 ps at
800 ps).
