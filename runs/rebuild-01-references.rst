Rebuild 01: both released databases on release 1.2's commit
===========================================================

Release 1.2 changes flow scripts that releases 1.0 and 1.1 also run: the scan
stitch places the chain's output inverter and buffer by one procedure, the
flow settings read a variant's file, and synthesis and equivalence read the
design's defines. None of these may change a released database. Each release
was therefore rebuilt from a clean clone, with ``FLOW_THREADS=8`` as when it
was released, and its synthesized netlist and closed DEF compared with its
reference by SHA-256.

The grade's reference was recorded first: a clean clone of 6297fee, the
commit of release 1.1's sign-off, ran ``make synth GRADE=1250`` and ``make
final GRADE=1250`` and gave the netlist and closed DEF of sign-off 10's build
again. Release 1.0's reference is the build of sign-off 06 (1ecdf7f), whose
closed DEF route 04 had already reproduced three times.

.. list-table::
   :header-rows: 1

   * - release, build
     - netlist SHA-256
     - closed DEF SHA-256
   * - 1.0, reference (1ecdf7f, sign-off 06)
     - ``0aa743c1b3e9f9af0288cdd68adb9e31e75a86abc41de614f9b2283fd85d5ff1``
     - ``84e820dbe4a986355c1071d20d40b2fca9417c3fe353313931cb7cdb78934eb1``
   * - 1.0, ``make synth``, ``make final`` on 0ab320f
     - the same
     - the same
   * - 1.1, reference (6297fee, sign-off 10)
     - ``c2ab5d4a1f2730f25da0940c7308da973880deded8539ea4ffb38c26a529aa66``
     - ``f38a8ef9bffa949010fcbb28fd9d699826816d58b23f4ea9414af63f9cab7f2f``
   * - 1.1, rebuilt from a clean clone of 6297fee
     - the same
     - the same
   * - 1.1, ``make synth GRADE=1250``, ``make final GRADE=1250`` on 0ab320f
     - the same
     - the same
   * - 1.0, ``make synth``, ``make final`` on fe4d567
     - the same
     - the same
   * - 1.1, ``make synth GRADE=1250``, ``make final GRADE=1250`` on fe4d567
     - the same
     - the same

Commit 0ab320f was release 1.2's first clean-checkout sign-off (sign-off 11),
and fe4d567, which adds the assertion fix of Gating 01 and the variant's bench
targets, is release 1.2 (sign-off 12). Both released databases come out of
each byte for byte. The recovered databases and the GDS were not
compared: recovery and the GDS merge run on the closed DEF with scripts that
release 1.2 did not change, and the GDS carries its write date.

The rebuild of release 1.1 on fe4d567 stopped once at the filler stage when
the disk filled (``ODB-0172 cannot write the database: No space left on
device``). After space was freed, ``make final GRADE=1250`` restarted from
the routing stage, whose inputs had not changed, and gave the DEF above.
