Sign-off 17: release 2.0 and the ECO 01 replay from one commit
=============================================================

Release 2.0 was signed off on f8ffca1 (sign-off 15), and the ECO 01 replay on
it passed only on d31b375 (sign-off 16), after the fix that prunes freed nets
routed back unchanged. A clean clone of 3a6dd7f, which holds both, with an
empty HOME ran::

    make signoff VARIANT=compact FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

and the command ended with exit 0 after 149 minutes: SIGNOFF PASS for
``kasai_msg-compact`` and for ``kasai_msg-eco01-compact``, 29 checks each,
with the project's own scripts passing on both (clock report, Vt mix, scan
shift through the 8 chains, no unknown output after reset). ``signoff run
... -D goals=compact ... --release`` on the same build and commit then gave
SIGNOFF PASS for ``kasai_msg-compact``, 30 checks (the record among them,
17 of 17 figures within 2% of ``runs/signoff.csv``), in 49 minutes.

.. list-table::
   :header-rows: 1

   * - result
     - SHA-256 on 3a6dd7f
     - reference
   * - 2.0 recovered DEF
     - ``bb2b6b03...2adb``
     - ``eco/eco01/start_compact.sha256``: equal
   * - 2.0 recovered GDS
     - ``690c6ae0...b882``
     - ``eco/eco01/start_compact.sha256``: equal
   * - replay routed DEF
     - ``ae2773c9...d209``
     - sign-off 16's: equal
   * - replay GDS
     - ``a05d428d...f116``
     - sign-off 16's ``2ccc95ab...779b``: differs in the merge's dates alone;
       with them set to zero both are ``56dfe150...1513``

So 3a6dd7f builds f8ffca1's layout of release 2.0 byte for byte and the
replay's routed layout of sign-off 16. The replay's GDS carried the dates of
the day it was merged; the ECO stage now writes it with zero dates (Rebuild
04), and ECO 03's start record holds the zero-date hash.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (``kasai_msg-compact``)
     - replay (``kasai_msg-eco01-compact``)
   * - setup, func, SS / TT / FF (ps)
     - +5.2 / +156.0 / +233.9
     - +2.1 / +156.3 / +234.8
   * - hold, func and shift, SS / TT / FF (ps)
     - +28.3 / +18.1 / +10.1
     - +28.3 / +18.1 / +10.1
   * - setup, shift, SS / TT / FF (ns)
     - +5.43 / +5.59 / +5.69
     - +5.43 / +5.59 / +5.69
   * - power, leakage (mW)
     - 49.318, 0.787
     - 49.319, 0.787
   * - static IR drop (worst rail)
     - 1.15% (8.08 mV)
     - 1.15% (8.08 mV)
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - not set (the release's own build)
     - 0, 0, 0, 0; 215
   * - first beat, throughput
     - 40 cycles, 30.48 Gb/s
     - 40 cycles, 30.48 Gb/s

Every one of the 99 figures of each run equals the committed record
(``runs/signoff.csv``) to the record's rounding, since the layouts are the
same bytes. The port registers' means of the replay lie within 0.1 ps of 2.0's
committed means at SS, TT and FF (own clock report). A first call of the release
run gave it ``--record`` as well, which the command refuses (a release
compares with the record and writes none); it was started again without.
