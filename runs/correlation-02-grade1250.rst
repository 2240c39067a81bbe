Correlation 02: the ECO's timing at 800 ps
==========================================

The ECO and recovery stages time the routed block on sign-off's extraction of
its DEF and keep 5 ps of setup and 5% of slew in hand, margins that
Correlation 01 set at 853 ps on route 03. This run checks them again at
800 ps, on the closed database of route 05's second pass as sign-off 08
judged it (``make correlate GRADE=1250
CORRELATE_SIGNOFF=build/grade1250/signoff/closed-02``). The sessions are
those of Correlation 01 (before, router, after, signoff).

.. list-table::
   :header-rows: 1

   * - figure (func), ps
     - before
     - router
     - after
   * - setup SS, largest delta, worst 50 endpoints
     - +128.6
     - -13.5
     - -9.9
   * - setup SS, mean delta, worst 50 endpoints
     - +51.1
     - -7.7
     - -4.2
   * - hold FF, largest delta, worst 50 endpoints
     - -5.7
     - +2.1
     - +0.1
   * - slew SS, largest delta, worst 50 pins
     - -659.4
     - -24.8
     - +1.2
   * - worst setup / hold (sign-off's timer in this run: +17.8 / +10.4)
     - +44.4 / -17.0
     - +12.0 / +10.5
     - +12.2 / +10.4

Over every endpoint, not only the worst 50, the session as the stages run it
(after) reads setup at most 0.5 ps better than sign-off's timer on sign-off's
parasitics (``u_regs.read_data[30]``) and hold at most 0.3 ps better. Slews
read at most 1.0 ps lower. It reads port paths worse by up to 49.0 ps
(``tx_tdata[111]``) for setup and 28.1 ps for hold, because their budgets count
from the mean clock arrival, which a session with two corners loaded takes
differently, as Correlation 01 found at ``desc_ready``. The signoff session
itself read the output slice's inputs 1.6 ps worse than sign-off's report
(``u_tx_slice.out_valid``, +17.8 against +19.4 ps). Shift mode gives the same
deltas within 0.1 ps.

The correlation holds at 800 ps, and more closely than at 853 ps (3.0 ps of
setup optimism then). The margins stay: 5 ps of setup, 10 ps of hold and 5%
of slew.

The unchanged "before" session shows what the stages would read without
sign-off's extraction: setup 128.6 ps too good and slews 659 ps too low, on
the template memory's write data, as at 853 ps.

Not checked: capacitance pin by pin (sign-off 08 has no capacitance miss) and
the TT corner. The figures over every endpoint come from the session files of
this run (``build/grade1250/backend/correlate/*.tsv``), compared with a short
command that is not part of the project.
