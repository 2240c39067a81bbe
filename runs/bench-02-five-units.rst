Bench 02: the five-unit build at the ports in CI
================================================

With five round units the cipher ring keeps its round keys in two banks in
every unit, loaded from the two round-key memories (the banked branch of
``cipher_ring``). With the block's two units that branch is switched off by
the parameter, so no run of the function's sign-off reaches it: sign-off
builds the design with its own parameters, and its bench may override none.
``make bench-five`` builds the top-level bench with ``ROUND_UNITS`` = 5 on
its ``dut`` instance and repeats five of its runs, but ``make ci`` did not
call it. It now does, on release 1.0's RTL (``ci-five``) and on the shipped
RTL, the copy that ``VARIANT=mended`` makes with every ECO patch applied and
the define ``KASAI_GATED_MACROS`` (``ci-five-shipped``).

The fault
---------

One line of ``rtl/cipher_ring.sv`` removed, in the banked branch::

    assign memory_we[memory]   = !load_active;

The round-key memories' write enable is then undriven. In Verilator it
reads 0, so every round-key write from the key expander becomes a read and
no round key is stored.

Runs
----

Each build ran ``make bench-five`` with 4 Verilator threads, in a clone of
5012211 with the line removed (the mended copy was made from that clone, so
it lacks the line too) and in the work tree at 5012211 without the change.
Times are wall times of the whole target, build included, on the shared
machine with the other builds beside it.

.. list-table::
   :header-rows: 1

   * - RTL
     - line removed
     - without the change
   * - ``VARIANT=gated`` (``rtl/`` with ``KASAI_GATED_MACROS``)
     - all five runs fail, exit 2, 52 s
     - all five pass, 52 s
   * - ``VARIANT=mended`` (the shipped copy, ``KASAI_GATED_MACROS``)
     - all five runs fail, exit 2, 3 min 59 s
     - all five pass, 4 min 7 s
   * - release 1.0 (``rtl/``, no define)
     - all five runs fail, exit 2, 52 s
     - all five pass, 1 min 10 s

Every failing run stops after ten failures, the first of them a frame whose
bytes differ from the expected frame from byte 28 on, the first byte of
secure data after the SecTAG and its SCI; for example ``traffic``: frame 0
(stream 3, AN 1, 95 bytes) has 0x09 at byte 28 where 0x31 is expected.

The passing runs gave ``first_beat_cycles`` 45 (``traffic``), 40
(``threshold``) and 47 (``install``, ``short_frames``, ``workload``), and
``workload`` 37.25 Gb/s, equal in the three builds.

CI
--

A clean clone of 26f3005 with an empty home folder ran ``.ci/run`` to exit 0
in 11 min 37 s; both five-unit builds passed all five runs there, with the
figures above.

What was not run
----------------

The five-unit build was not run in the four-state simulator or at gate
level, and no draw of mutants was made over the banked branch: sign-off's
draw leaves out code that the parameters switch off, and no other draw was
run. Other faults in that branch that these five runs miss are therefore not
known.
