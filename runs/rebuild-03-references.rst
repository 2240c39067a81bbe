Rebuild 03: releases 1.0 to 1.3 on release 2.0's commit
========================================================

Release 2.0 changed shared flow files (the floorplan script, the spare plan,
the tree's hook, the ECO stage, the spare list) behind settings that only the
compact variant sets. To show that the released databases still build as
released, a clean clone of f8ffca1 with an empty HOME, the commit of release
2.0's clean sign-off, ran in turn ``make synth`` and ``make final
FLOW_THREADS=8`` for release 1.0, the same with ``GRADE=1250`` for release 1.1
and with ``VARIANT=gated`` for release 1.2, and ``make synth`` and ``make
recover FLOW_THREADS=8`` with ``VARIANT=spares`` for release 1.3, and compared
each result with its reference by SHA-256 (references as in Rebuild 02;
release 1.3's from sign-off 13).

.. list-table::
   :header-rows: 1

   * - release
     - result
     - reference SHA-256
     - on f8ffca1
   * - 1.0
     - netlist, closed DEF
     - ``0aa743c1...5ff1``, ``84e820db...4eb1``
     - the same
   * - 1.1
     - netlist, closed DEF
     - ``c2ab5d4a...aa66``, ``f38a8ef9...7f2f``
     - the same
   * - 1.2
     - netlist, closed DEF
     - ``8e9c04bd...433e``, ``2563b429...9fc5``
     - the same
   * - 1.3
     - closed DEF, recovered DEF, recovered GDS (ECO 01's start)
     - ``38d75ca8...77c1``, ``3a6c365b...3a33``, ``c2109cca...480e``
     - the same, all three

All four came out byte for byte, 1.3's recovered GDS included, so ECO 01's
recorded start still holds on release 2.0's commit. A first clone of the same
commit stopped in release 1.0's route when the disk filled; space was freed
and the clone started again from the beginning. It ran beside release 2.0's
clean checkout at a lower priority, with the thread count pinned at 8 as for
the references. Release 1.0's, 1.1's and 1.2's recovered databases were not
compared, as in Rebuild 02.
