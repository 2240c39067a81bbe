Risk report ports: outputs timed from the reference's early arrival
===================================================================

On release 1.3's recovered database (clean build of 5faf55e, the layout of
sign-off 13), ``make risk-report RISK_STAGE=recovered`` read the output-port
class at -4.4 ps at ``tx_tdata[6]``, while sign-off's port check read +31.7 ps
on the same path (``output_setup/func/SS``). Route 08 blamed the reference
register, which the constraints pick near the mean clock arrival and which
differs by session. The registers near the mean differ by a few picoseconds
in arrival, however, and the gap was 36 ps.

Cause
-----

The constraints count every port budget from one register whose midway
arrival lies nearest the mean (``at_mean_arrival``). Sign-off's timer takes
that register at its late arrival on setup checks, outputs included, and
gives no credit for shared clock tree. The router's timer takes an output's
reference register at its early arrival, as for a capturing register, and
credits back only the tree that the reference shares with the launching
register. Against sign-off it therefore loses the reference's spread between
early and late (66 ps at SS over a 425 ps tree with the 5% derates), less a
credit that depends on where the picked register sits in the tree.

``tx_tdata[6]`` from ``u_tx_slice.read_select[0]``, data arrival 874.71 ps in
the report and 874.34 ps in sign-off's timer:

.. code-block:: text

   report, before  1245.76 ^ u_ghash.u_j0_fifo.g_entry[2].entry_q[100]$_DFF_P_/CLK   reference, early
                    -25.00  1220.76   clock uncertainty
                     29.50  1250.26   clock reconvergence pessimism (shared down to clkbuf_0_clock_south)
                   -380.00   870.26   output external delay
                             -4.45   slack (VIOLATED)
   sign-off        1311.08 ^ u_injector.hold_block[6]$_DFF_P_/CLK                   reference, late
                    -25.00  1286.08   clock uncertainty
                      0.00  1286.08   clock reconvergence pessimism
                   -380.00   906.08   output external delay
                             31.73   slack (MET)

The sign-off lines come from a session of sign-off's timer run by hand on
the inputs of its ``timing/func/SS`` session (libraries, layout, SS
extraction and ``constraints/func.sdc``), whose slack equals sign-off's item.
Its reference register is the one named on the ``nearest`` line of that
session's ``sta.tsv``.

The pick itself moves the figure little: the report's register arrives at
392.43 and 458.52 ps, sign-off's at 392.25 and 457.69 ps in the same timer.
The credit moves it a lot. Three sessions of the router's timer on this
database picked three registers and read the output class at -4.4 ps
(constraints read before the extraction, both corners, credit 29.5 ps),
+1.4 ps (extraction first, slow corner, ``u_framer.u_aligner.tx_tdata[52]``,
credit 37.2 ps) and +16.2 ps (extraction first, both corners,
``u_framer.u_former.payload_previous[49]``, credit 51.1 ps).

Inputs were not affected by the early arrival. The router's timer launches an
input from the reference's late arrival with no credit, as sign-off does, and
the input class read 1.4 ps below sign-off.

Fix
---

``flow/risk_report.tcl`` times the slow corner alone, so that every arrival
it reads is that corner's. On a built tree it takes, for each clock, the
registers whose midway arrival lies within 0.25 ps of the constraints' mean
(the rule of the top-level port check of Views 04) and counts outputs from the
earliest late arrival among them and inputs from the latest. At SS these are
456.00 and 462.23 ps over 863 ``core_clk`` registers, with the mean at
424.98 ps. It reads back each input's reference register from the
constraints as the timer holds them.

``class_slack`` in ``flow/risk_classes.tcl`` searches a class whose ends are
all ports without the shared-tree credit, and then replaces the reference
register's arrival on the worst path: an output's early arrival by the
earliest late one, an input's late arrival by the latest. It stops where a
port has no reference register in the constraints, and the report stops where
a clock has no register within 0.25 ps of its mean. Both checks were seen to
fail on copies of ``constraints/func.sdc`` passed as ``RISK_SDC`` (exit 2
from make each time):

.. code-block:: text

   core_clk ports with -clock core_clk alone:
     risk class: the constraints give tx_tready no reference register
   core_clk outputs alone without a reference:
     risk class: the constraints give tx_tdata[6] no reference register
   core_clk ports on a virtual clock, reference pin kept:
     risk report: no port_clk register within 0.25 ps of the mean arrival 0.00 ps

``flow/risk_classes.tcl`` is sourced by ``flow/risk_report.tcl`` alone (grep
of ``flow``, ``mk``, ``Makefile``, ``eco``, ``scripts``, ``tools`` and
``tests``), so no layout stage reads either change. The other classes read
the same as before to 0.0001 ps on the recovered and on the placed database.

Results
-------

``make risk-report VARIANT=spares BUILD=<copy> RISK_STAGE=recovered
FLOW_THREADS=4``, where the copy holds the clean build's recovered database,
its extraction, netlist, constraints and floorplan settings. ``make -n`` had
shown that the target writes its logs and reports into the build folder, so
the clean build was not used in place. Setup at SS, in ps; sign-off 13 is
``kasai_msg-spares``, its input figure from the slack of the same endpoint in
``timing/func/SS/sta.tsv``.

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - before
     - after
     - sign-off 13
     - after less sign-off
   * - input ports
     - ``tx_tready`` to ``u_tx_slice.read_select[7]``
     - +30.7
     - +27.0
     - +32.1
     - -5.1
   * - output ports
     - ``u_tx_slice.read_select[0]`` to ``tx_tdata[6]``
     - -4.4
     - +29.6
     - +31.7
     - -2.1

Both now read below sign-off by less than the 5.2 ps of Correlation 04. The
inputs use almost all of it, 4.5 ps of which is the width of the late
arrivals near the mean. Taken at sign-off's own register (late arrival
457.69 ps in the router's timer), the report would read +31.5 ps for inputs
and +31.3 ps for outputs, 0.6 and 0.4 ps below sign-off.

The report still reads the constraints before the extraction, and its
constraints pick ``u_framer.template_access_rdata[27]``. A trial session that
read the extraction first picked ``u_framer.u_aligner.tx_tdata[52]``, and both
port figures came out the same to 0.0001 ps. Two runs of the target gave the
same report.

On the closed database of the same build (``RISK_STAGE=final``) the report
now reads +57.6 ps for inputs and +124.7 ps for outputs (``tx_tdata[116]``),
against +61.3 and +90.7 ps in Route 08.

Not checked
-----------

* Sign-off figures for the closed database were not at hand in this build,
  so the closed figures were not compared.
* The report has setup classes only. How the router's timer takes the
  reference on output hold was not looked at.
* The recovery and ECO stages time output ports in the router's timer as
  before, from the reference's early arrival with the credit of the register
  that their own session picks. The recovery read its worst setup at 5.0 ps on
  this database, so its session gave ``tx_tdata[6]`` more credit than the
  report's did. The credit can't exceed the reference's own spread between
  early and late, so these stages should read ports no higher than sign-off,
  but their gap to it was not measured.
* Other periods and grades were not run. On release 2.0's recovered
  database (Route 09) the report reads the output class at +52.8 ps at
  ``tx_tdata[126]``, against sign-off 15's ``output_setup/func/SS`` of
  +55.0 ps at ``tx_tdata[119]``, 2.2 ps below it; its input class (+10.0 ps)
  was not set beside sign-off's figure for the same endpoint.
