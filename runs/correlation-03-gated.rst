Correlation 03: the ECO's timing on release 1.2
===============================================

The ECO and recovery stages time the routed block on sign-off's extraction of
its DEF and keep 5 ps of setup, 10 ps of hold and 5% of slew in hand, margins
that Correlation 01 set on route 03 and Correlation 02 checked at 800 ps.
Release 1.2 adds seven clock gates on the memory branches of the tree, so the
same sessions were run on route 07's closed database as sign-off judged it
(``make correlate VARIANT=gated CORRELATE_SIGNOFF=build/gated/signoff/closed-01``,
the run with ``-D database=final`` of Route 07).

.. list-table::
   :header-rows: 1

   * - figure (func), ps
     - before
     - router
     - after
   * - setup SS, largest delta, worst 50 endpoints
     - +142.0
     - -16.6
     - -5.6
   * - setup SS, mean delta, worst 50 endpoints
     - +58.0
     - -7.2
     - -0.9
   * - hold FF, largest delta, worst 50 endpoints
     - +10.0
     - +1.8
     - +0.1
   * - slew SS, largest delta, worst 50 pins
     - -464.4
     - -60.6
     - +0.1
   * - worst setup / hold (sign-off's timer in this run: +41.9 / +10.9)
     - +47.8 / -17.6
     - +31.2 / +11.6
     - +41.4 / +10.9

Over every endpoint, not only the worst 50, the session as the stages run it
(after) reads setup at most 0.4 ps better than sign-off's timer on sign-off's
parasitics (``u_regs.read_data[10]``), hold at most 0.2 ps better, and slews
at most 0.9 ps lower, over 28,674 register endpoints and 283,038 pins. Port
paths read worse, by up to 56.9 ps of setup and 29.2 ps of hold at
``desc_ready``, because a session with two corners loaded takes the mean clock
arrival differently, as Correlation 01 found. Shift mode gives the same
deltas.

The gated memory branches change nothing in the correlation. The margins
stay: 5 ps of setup, 10 ps of hold and 5% of slew.

Not checked: capacitance pin by pin, and the TT corner. The figures over every
endpoint come from the session files of this run
(``build/gated/backend/correlate/*.tsv``), compared with a short command that
is not part of the project.
