Correlation 01: the ECO's timing against sign-off's
===================================================

The layout is that of route 03, as sign-off 03 judged it (RTL of 25a053e).
``make correlate`` timed it four ways, in both modes, and set every endpoint's
setup slack at SS, hold slack at FF and every pin's slew at SS beside
sign-off 03's figures (``scripts/correlate.py``).

before
  The repair session as the ECO stages of route 03 ran it: the router's
  extraction left in the session, scan constants in place.
router
  The router's extraction written to a SPEF and read back into each corner.
after
  The stages as they run now: sign-off's extraction of the DEF
  (``flow/extract.tcl``) read into each corner, the scan constants lifted
  before slews are read.
signoff
  Sign-off's own timer on sign-off's layout and parasitics, as a check that
  the comparison reads sign-off's figures. It equals them to 0.05 ps.

Causes
------

Three causes were found, in order of size.

The timer never saw the extraction. The repair session extracted the routed
wires but read no SPEF back, and its timer takes extracted wires only from a
SPEF. It timed the routed block on no wire at all, so setup read up to 310 ps
better than sign-off (the S-box outputs of round unit 0) and slews up to
484 ps lower. This is why route 02's ECO left -59.4 ps on the H memory's
write data, and why an 80 ps margin was needed to hide it.

The scan enable tree had no slews. Both modes hold ``scan_en`` constant by
case analysis, and the repair session's timer propagates no slew into a net
held constant, while sign-off's does. The driver of that tree (``rebuffer916``,
an INVx1 with seven inverters and about 9 fF) therefore read no input slew and
its loads 47 ps, and no repair saw them. Sign-off read 0.3247 ns on its loads (the 11 slew
misses of sign-off 03, in both modes). With the case analysis lifted, the same
session read 0.3244 ns there. The ECO now repairs slews with the scan
constants lifted and restores the mode's constraints before timing repair.

The router's extractor differs from sign-off's. Read back, it gave about a
tenth more capacitance on the same wires (net ``net916``: 9.37 fF against
8.52 fF, resistance within 2%), so setup read up to 11.9 ps worse and slews
up to 65 ps apart. The extraction is now made by the open timer that sign-off
runs, from the DEF, with sign-off's rules and cut resistances. The SPEF it
writes equals sign-off's line for line, apart from the header.

Before and after
----------------

Deltas are the session's figure less sign-off's, in ps, over sign-off's worst
50 endpoints (setup at SS, hold at FF) and the worst 50 pins of sign-off's
timer (slew at SS). The slew figures of func and shift are the same.

.. list-table::
   :header-rows: 1

   * - figure (func)
     - before
     - router
     - after
   * - setup SS, largest delta
     - +310.3
     - -11.9
     - -5.9
   * - setup SS, mean delta
     - +53.2
     - -2.8
     - -0.4
   * - hold FF, largest delta
     - -11.1
     - +2.3
     - -0.1
   * - slew SS, largest delta
     - -483.8
     - -64.7
     - +0.3
   * - worst setup / hold (sign-off: +77.8 / +8.3)
     - +102.7 / -15.5
     - +76.2 / +8.1
     - +77.6 / +8.3

Shift mode gives the same deltas within 1.4 ps (setup after: -7.3 largest,
-0.5 mean). Over every endpoint, not only the worst 50, the session now reads
setup at most 3.0 ps better than sign-off
(``u_desc_slice.entry_data[1][9]``) and hold at most 6.2 ps better
(``u_framer.cipher_data[0]``). It reads them worse by up to 50.5 ps and
30.5 ps at ``desc_ready``, whose budget is set from the mean clock arrival,
which a session with two corners loaded takes differently. The remaining
differences come from the two timers, since the parasitics are the same.

Margins
-------

The ECO repairs to a setup margin of 5 ps: 3.0 ps for the timer, and 2 ps for
nets that repair changes, which it times on estimates until they are routed
again (the hold buffers of the first ECO on this extraction moved the worst
hold 0.2 ps from its prediction). The slew margin is 5%, over a residual of
0.3 ps in 320 ps. The hold margin stays at 10 ps, over the 6.2 ps that the
timer can read better than sign-off. The earlier margins were 80 ps and 30%.

Not checked
-----------

Capacitance was not compared pin by pin, since sign-off 03 had no capacitance
miss. TT was not compared. The 2 ps for estimated nets rests on one ECO, in
which timing repair made no setup move. The first ECO on this extraction is
recorded in route 04.
``scripts/correlate.py`` stops on a line that it can't read and on a missing
session. Both were tried on a copy of these sessions, and each ended with exit
1 (``not a number: 'notanumber'``, ``missing session file
.../shift.router.tsv``).
