Views 04: ports that the top read better than sign-off
======================================================

In views 03 the top-level session read the grade's single descriptor pins and
output-stream pins up to 14.0 ps better than sign-off 10 at SS, and AHB-Lite
and scan pins up to 22.1 ps better, so a chip that timed the block by its
Liberty model would have taken that as slack. The views of both releases were
written again from their release builds (the grade from c067b52, release 1.0
from 1ecdf7f), with the views scripts of this run, and read back beside
sign-off 10 and sign-off 06. The Liberty models themselves did not change:
each file equals the one of views 03 and of release 1.0's build but for its
first line.

Cause
-----

The worst pin, ``desc_data[47]`` at SS, in sign-off and at the top before the
fix:

.. code-block:: text

   sign-off 10      14.42   14.42 ^ core_clk (in)
                            453.61 ^ u_context.c1_threshold[35]$_DFF_P_/CLK    reference, late
                   340.00   793.61 v input external delay
                           1033.97   data arrival time
                            389.17 ^ u_desc_slice.entry_data[0][33]$_DFFE_PP_/CLK (+ 800)
                            110.06   slack (MET)
   top, views 03  -429.84   370.16 ^ u_block/core_clk (kasai_msg)
                   120.30   465.46   library setup time
                            124.07   slack (MET)

Sign-off counts every port from one reference register near the mean
arrival, at its late arrival on setup checks and at its early arrival on hold
checks, outputs included, with the budgets' ``BUFx4_ASAP7_75t_R`` on the clock
port. The top set the block's clock pin to minus the late mean of a bare clock
pin on every early path and minus the early mean on every late path. The bare
means leave out the driver, which adds 20.1 ps early and 24.2 ps late at every
register at SS (its own delay and the slew that it gives the first trunk
buffer), and the assigned net delay also replaced the top's own driver delay.
The block's pin therefore stood 12 ps late for input setup, and the inputs
read about that much better there.

The top also took the SDC's derates off, on the view that the model's arcs
carry them. Writing the SS model once with and once without the derates changed
every setup and hold arc (``desc_data[47]`` setup -145.56 ps with them, -174.09
ps without, at the table's first point), but left all 380 clock-to-output
groups the same to the last digit. Only the checks carry the derates. The
clock-to-output arc of ``tx_tdata[7]`` read 757.2 ps at the top against 792.3
ps from the clock pin in sign-off, so every output read about 5% of its delay
better. On output setup the top set the block's pin by the early mean, 72 ps
later than sign-off's late reference puts it, which hid that, and the output
stream's outputs read 37 to 44 ps worse on setup. ``irq``, ``ahb_hreadyout``
and ``scan_out[7]`` read up to 22.1 ps better on hold.

Sign-off's report gives 0.00 ps of reconvergence pessimism on these paths, so
the shared clock path that views 02 and 03 named is not why the top read
lower on some interfaces.

Fix
---

``flow/views.tcl`` now also writes, for each clock, the earliest and latest
early and late arrival, with the driver, over the registers within 0.25 ps of
the mean, and the least early and most late delay that the driver adds at any
register. Sign-off and this views session pick different registers among
those, whose arrivals differ by up to 6 ps, so the top takes the extreme that
makes each check harder. ``flow/views_top.tcl`` reads setup and hold one after
the other, each with the pin's arrival from its own reference (setup, SS:
-435.91 ps early and -428.12 ps late; hold: -368.23 and -360.79 ps), gives the
pin no slew, as the model was written, and keeps the SDC's derates on all but
the clock nets. A derate on the clock net itself did not reach its assigned
delay, which came out derated to -414.12 ps, so the clock nets are taken out
by ``-clock -net_delay``. After the fix:

.. code-block:: text

   top, views 04  -435.91   364.09 ^ u_block/core_clk (kasai_msg)
                            107.67   slack (MET)                    desc_data[47], sign-off 110.06
                  -428.12  -428.12 ^ u_block/core_clk (kasai_msg)
                   783.08   354.96 v u_block/tx_tdata[7] (kasai_msg)
                             40.04   slack (MET)                    tx_tdata[7], sign-off 41.90

Timed once more at sign-off's own reference register (the ``nearest`` line of
each corner's ``sta.tsv``), the top read every port within 0.2 ps of sign-off
except these, which no change to the views can mend:

* Inputs with a long port net read hold up to 6.8 ps better
  (``desc_data[10]``, grade, SS) and setup worse by about as much. The model
  gives the whole net as the pin's capacitance, so the chip's driver drives it
  without the wire's resistance. Early at SS, the budgets' driver took
  14.7 ps into the net of ``desc_data[10]`` with its parasitics, and 21.5 ps
  into the same 13.5 fF as one load, while the wire's own delay is in the
  model either way.
* ``scan_out[4]`` and ``scan_out[5]`` read setup up to 0.9 ps better, for the
  same reason at the block's output driver.
* The reset pins read 369 ps (``core_rst_n``) and 58 ps (``fabric_rst_n``)
  better at SS. Sign-off bounds them without clock latency, and the model can
  only give that path as a recovery check that counts the block's clock
  latency.

The integration notes now give these pins, their cause and the margin that
the chip adds (``doc/integration_margins.csv``, the largest excess of either
release at any corner, rounded up to 0.5 ps). ``scripts/views_ports.py`` fails
where a port reads better than sign-off by more than its margin, or at all
where it has none. On the tables of views 03 it failed with 407 port checks
better than sign-off, and ``make views-selftest`` now also feeds it a port
raised 500 ps above sign-off and a listed port raised beyond its margin, and
both fail.

Results
-------

The largest excess of the top over sign-off among each interface's ports, in
ps (positive: the top reads better), before the fix, after it, and after it
at sign-off's own reference register in brackets.

Grade 1250 (views against sign-off 10):

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - descriptors, setup
     - +14.0 / -1.7 (0.0)
     - +8.2 / -1.9 (+0.1)
     - +6.8 / -0.5 (0.0)
   * - descriptors, hold
     - -0.7 / +4.3 (+6.8)
     - +1.4 / +3.2 (+6.1)
     - +3.7 / +4.5 (+4.8)
   * - output stream, setup
     - +12.5 / -1.2 (+0.1)
     - +6.7 / -1.6 (0.0)
     - +5.7 / -1.9 (-0.1)
   * - output stream, hold
     - -19.8 / -0.9 (0.0)
     - -13.5 / -1.6 (+0.1)
     - -7.8 / -3.2 (+0.1)
   * - AHB-Lite and ``irq``, setup
     - +12.2 / -0.4 (0.0)
     - +7.6 / -0.3 (0.0)
     - +4.9 / -0.3 (0.0)
   * - AHB-Lite and ``irq``, hold
     - +10.3 / +0.2 (+0.4)
     - +6.4 / +0.1 (+0.3)
     - +4.1 / +0.1 (+0.3)
   * - scan, setup
     - +13.9 / -0.4 (+0.9)
     - +8.0 / -0.5 (+0.7)
     - +6.8 / -0.6 (+0.5)
   * - scan, hold
     - +22.1 / +4.5 (+4.7)
     - +16.0 / +4.3 (+4.5)
     - +11.8 / +3.7 (+4.0)
   * - resets, setup
     - +379.8 / +369.3 (+369.3)
     - +277.5 / +271.0 (+271.0)
     - +219.3 / +215.2 (+215.2)

Release 1.0 (views against sign-off 06):

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - descriptors, setup
     - +13.5 / -1.5 (+0.1)
     - +8.9 / -2.2 (-0.1)
     - +5.7 / -1.5 (-0.1)
   * - descriptors, hold
     - -6.1 / -1.4 (+2.3)
     - -1.7 / +0.3 (+2.7)
     - 0.0 / +1.0 (+2.5)
   * - output stream, setup
     - +12.8 / -1.2 (-0.2)
     - +8.4 / -2.4 (+0.1)
     - +5.4 / -1.8 (-0.2)
   * - output stream, hold
     - -19.8 / -1.1 (+0.1)
     - -14.7 / -2.2 (+0.1)
     - -10.4 / -1.8 (+0.1)
   * - AHB-Lite and ``irq``, setup
     - +10.9 / -0.3 (0.0)
     - +6.8 / -0.3 (0.0)
     - +4.6 / -0.2 (0.0)
   * - AHB-Lite and ``irq``, hold
     - +9.6 / -0.2 (0.0)
     - +6.1 / -0.2 (0.0)
     - +3.7 / 0.0 (+0.2)
   * - scan, setup
     - +13.5 / -0.3 (+0.1)
     - +8.9 / -0.1 (+0.3)
     - +6.3 / -0.3 (0.0)
   * - scan, hold
     - +17.4 / +3.5 (+3.7)
     - +14.4 / +3.6 (+3.7)
     - +12.3 / +3.4 (+3.6)
   * - resets, setup
     - +396.7 / +385.9 (+385.9)
     - +286.5 / +280.0 (+280.0)
     - +222.7 / +218.6 (+218.6)

Every excess after the fix lies on a port of the margin table and within its
margin, and both checks end with:

.. code-block:: text

   views_ports: PASS, 0 unmatched, 0 better than sign-off beyond their margin
   views-check: every view read back

Worst slack at the top after the fix, setup and hold: +1.58 and +35.48 ps at
SS in the grade, +26.49 and +35.30 ps in release 1.0. The integration notes'
slack table was generated again from release 1.0's views (``make
integration-tables VIEWS_RUN="views 04"``). Its pin and arrival tables did not
change.

The clock report that ``make views`` runs now wants the count of memory clock
pins, so ``mk/views.mk`` gives it 7, as the clock report of the backend does.

Not checked
-----------

* The figures at sign-off's own reference register came from a session run by
  hand (each register's arrivals dumped from the views session, sign-off's
  pick taken from ``sta.tsv``), not from a make target.
* The margins hold for the budgets' driver and load. No other driver, and no
  chip wire to the pins, was tried.
* The top places ideal registers at the reference. A chip's own tree and its
  OCV were not modelled.
* Only the functional mode was timed at the top. The shift mode's ports were
  not.
* Release 1.2's views were not written.
