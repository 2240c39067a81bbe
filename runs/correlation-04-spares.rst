Correlation 04: the ECO's timing on release 1.3
===============================================

The ECO and recovery stages time the routed block on sign-off's extraction of
its DEF and keep 5 ps of setup, 10 ps of hold and 5% of slew in hand
(Correlation 01). Release 1.3 adds spare cells and the layout's own ECO
reserve (``constraints/eco_reserve.sdc``), so the sessions were run again on
route 08's closed database as sign-off judged it, in the clean checkout of
sign-off 13: ``signoff run ... -D database=final --only slack,electrical``
(out ``build/spares/signoff/closed-01``, both passed) and then ``make
correlate VARIANT=spares CORRELATE_SIGNOFF=build/spares/signoff/closed-01``.
Every session reads sign-off's constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``), not the reserve.

.. list-table::
   :header-rows: 1

   * - figure (func), ps, worst 50 endpoints or pins
     - before
     - router
     - after
   * - setup SS, largest delta
     - +105.7
     - -9.9
     - -5.2
   * - setup SS, mean delta
     - +52.3
     - -7.5
     - -2.5
   * - hold FF, largest delta
     - -7.4
     - +2.5
     - -0.1
   * - slew SS, largest delta
     - -613.3
     - -32.5
     - -1.5
   * - worst setup / hold (sign-off's timer in this run: +39.6 / +11.4)
     - +71.9 / -25.7
     - +32.3 / +12.0
     - +39.0 / +11.5

A delta is the session's figure less sign-off's. As the stages run now
(after), the session reads setup up to 5.2 ps worse than sign-off and hold
0.1 ps worse, and slews 1.5 ps higher, so it never reads better than
sign-off on the worst endpoints; the margins stand. Shift mode reads setup up
to 7.4 ps worse and hold as in func. The sessions as the stages once ran
them (before) and with the router's extraction (router) are shown for
comparison with Correlation 03; neither is used any more.
