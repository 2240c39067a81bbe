Correlation 05: the ECO stage's timer against sign-off on release 2.0
=====================================================================

``make correlate VARIANT=compact`` with ``CORRELATE_DB`` and ``CORRELATE_DEF``
set to release 2.0's recovered database in the work tree (the start of the
ECO 01 replay, byte for byte the clean build's) and ``CORRELATE_SIGNOFF`` to
sign-off 15's folder. Each session times the same layout: ``before`` as the
repair stages once ran (extraction left unread), ``router`` with the router's
own extraction, ``after`` as the ECO and recovery stages run now (sign-off's
extraction of the DEF read into each corner), and ``signoff`` with sign-off's
own timer on its layout and parasitics. Each delta is the session's figure
less sign-off's over sign-off's worst 50 endpoints (ps).

.. list-table::
   :header-rows: 1

   * - mode, figure
     - after, largest delta
     - after, mean delta
     - Correlation 04 (1.3), largest
   * - func, setup SS
     - -1.6
     - -0.4
     - -5.2
   * - func, hold FF
     - -0.0
     - -0.0
     - -0.1
   * - func, slew SS
     - -1.2
     - -0.1
     - +1.5 (higher slews)
   * - func, worst setup / hold (ps)
     - +4.3 / +10.0 (sign-off +5.2 / +10.1)
     -
     -
   * - shift, setup SS
     - -50.7
     - -4.1
     - not recorded

The ECO stage's timer reads setup up to 1.6 ps and hold up to 0.05 ps worse
than sign-off in functional mode, so the recovery floors (5 ps) and the ECO
reserve keep their meaning on release 2.0. In shift mode it reads setup up
to 50.7 ps worse on the scan paths at 100 MHz, where every slack is above
5.4 ns. The first attempt passed ``CORRELATE_DB`` on make's command line,
which the router's own make passed on to the sign-off session too, so that
session read the router's database and stopped on its schema; the variables
now go in the environment.
