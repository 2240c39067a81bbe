Rebuild 04: releases 1.0 to 1.3 and ECO 01 on 1.3, on release 2.0's one commit
===============================================================================

Release 2.0's one commit (3a6dd7f, the commit whose clean ``make signoff
VARIANT=compact`` signs off 2.0 and the ECO 01 replay together) carries ECO
stages changed since ECO 01 was released on 1.3: route rounds that free held
nets in violation, the pruning of freed nets routed back unchanged, and the
stage's variants for 2.0. A clean clone of 3a6dd7f with an empty HOME ran in
turn ``make synth`` and ``make final FLOW_THREADS=8`` for release 1.0, the
same with ``GRADE=1250`` (1.1) and ``VARIANT=gated`` (1.2), ``make synth`` and
``make recover FLOW_THREADS=8`` with ``VARIANT=spares`` (1.3), and then ``make
eco01 VARIANT=spares FLOW_THREADS=8``, and compared each result by SHA-256
with its reference (1.0 to 1.3 as in Rebuild 03; ECO 01 on 1.3 from a clean
build of 5faf55e, the commit that released it).

.. list-table::
   :header-rows: 1

   * - release
     - result
     - reference SHA-256
     - on 3a6dd7f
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
     - closed DEF, recovered DEF, recovered GDS
     - ``38d75ca8...77c1``, ``3a6c365b...3a33``, ``c2109cca...480e``
     - the same, all three
   * - ECO 01 on 1.3
     - routed DEF
     - ``2c9155e2...2f3a``
     - the same
   * - ECO 01 on 1.3
     - GDS
     - ``306f2fae...d180`` (5faf55e's build)
     - ``f07cf796...9466``: differs

The routed DEF of ECO 01 on 1.3 came out byte for byte, so the later route
rounds and the pruning change nothing on the layout that ECO 01 was released
on (its first route was already clean there). Its GDS differs only in the
dates that the merge writes into the library and each cell: with those set
to zero, 5faf55e's GDS and 3a6dd7f's are both ``d5f7d1a5...6e2c``. The ECO
stage now writes its GDS with zero dates, as recovery does, so later commits
build ``d5f7d1a5...6e2c`` itself; that hash and the routed DEF's are the
references from here on (``runs/rebuild-04-references.sha256``). The same
holds for the replay on 2.0: sign-off 16's GDS (``2ccc95ab...779b``) and the
work tree's differ in dates alone, and both are ``56dfe150...1513`` with zero
dates, the hash that ECO 03's start record holds.

The clone ran beside release 2.0's clean checkout with the thread count
pinned at 8 as for the references. Release 1.0's to 1.2's recovered databases
were not compared, as in Rebuild 02 and 03.
