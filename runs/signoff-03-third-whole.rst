Sign-off 03: third whole run, on the layout of route 03
=======================================================

The third whole sign-off run read the block of route 03: the frozen RTL
(synthesis of 25a053e, 55,630 cells), the grid of route 02 and the ECO with
its margins. A clean clone rebuilt the same DEF byte for byte with
``make synth final`` in 10 minutes. The run wrote ``runs/signoff.csv``.
Twenty-seven checks passed and one failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 1.2477 % (at most 2), drop/VSS 1.125 %
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   fail slew/func/SS: 11 pins over; worst rebuffer928/A 0.3247 ns (at most 0.32)
                      fail slew/shift/SS: the same 11 pins
   figures: setup_slack_ns=0.077768 hold_slack_ns=0.008301 power_mw=64.162 ir_drop_pct=1.2477

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 02
     - sign-off 03
   * - worst setup, both modes, SS, TT, FF (ps)
     - -59.4
     - +77.8
   * - worst hold (ps)
     - +8.3
     - +8.3
   * - slew pins over the limit
     - 2
     - 11
   * - IR drop, VDD / VSS
     - pass
     - 1.25% / 1.13%
   * - power at the workload (mW)
     - 64.0
     - 64.2

The 11 slew misses lie on repeater inputs driven by small inverters that the
ECO's timing repair left; the worst is 1.5% over. The ECO reads these slews
more than 10% lower than sign-off does. A slew margin of 30% did not reach
them, and a 200 ps transition limit in the ECO fixed 1,503 slews by its own
reading but cost 93 ps of setup there, so it was not kept. The misses stand
in ``signoff/pending``. The next step is a targeted resize of those drivers in
the ECO, chosen from the ECO's own slew reading with the measured offset.
