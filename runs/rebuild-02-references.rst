Rebuild 02: releases 1.0, 1.1 and 1.2 on release 1.3's commit
=============================================================

Release 1.3 changed shared flow files (the post-global-placement step, the
placement check, leakage recovery, the risk report, the recovery stage's
inputs and the equivalence job) behind settings that only the spares variant
sets. To show that the released databases still build as released, a clean
clone of 5faf55e, the commit of release 1.3's sign-off, ran in turn ``make
synth`` and ``make final FLOW_THREADS=8`` for release 1.0, the same with
``GRADE=1250`` for release 1.1, and with ``VARIANT=gated`` for release 1.2,
and compared each netlist and closed DEF with its reference by SHA-256
(references as in Rebuild 01; release 1.2's from sign-off 12).

.. list-table::
   :header-rows: 1

   * - release
     - netlist SHA-256
     - closed DEF SHA-256
     - on 5faf55e
   * - 1.0
     - ``0aa743c1...5ff1``
     - ``84e820db...4eb1``
     - the same
   * - 1.1
     - ``c2ab5d4a...aa66``
     - ``f38a8ef9...7f2f``
     - the same
   * - 1.2
     - ``8e9c04bd...7433e``
     - ``2563b429...9fc5``
     - the same

The recovered databases and GDS were not compared, as in Rebuild 01.

All three came out byte for byte. The clone ran beside release 1.3's clean
checkout and the ECO work, at a lower priority, with the thread count pinned
at 8 as for the references.
