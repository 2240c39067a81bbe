Route 03: ECO margins set from sign-off's reading
=================================================

The ECO stage repairs the routed block in a session of its own, timed on its
own extraction. On the layout of route 02 it read +11.0 ps of setup slack
where the whole sign-off run read -59.4 ps on eight endpoints (the H memory's
write data) and 2 pins over the slew limit (sign-off 02). The stage now
repairs to a setup margin of 80 ps and a slew margin of 30%, so that what it
leaves is met when sign-off extracts the same wires. Nothing before the ECO
changed: the stage restarted from the routed database of route 02.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO at 0 ps, 0% (route 02)
     - ECO at 80 ps, 10%
     - ECO at 80 ps, 30% (route 03)
   * - setup in the ECO's extraction (ps)
     - +11.0
     - +78.8
     - +78.3
   * - setup, sign-off, func SS (ps)
     - -59.4 (8 endpoints)
     - met (slack check 36 of 36)
     - see below
   * - slew pins over the limit, sign-off
     - 2 (worst 0.335 ns)
     - 9 (worst 0.3227 ns)
     - see below
   * - hold in the ECO's extraction (ps)
     - +10.0
     - +10.0
     - +10.0

The 10% slew margin moved the misses to other pins, just over the limit, so
the ECO's slews read more than 10% below sign-off's on the same pins. The
figures of the run at 30% are in the record of the next whole sign-off run.
