Bench 01: release 2.2's survivors and its four-state runs
========================================================

A draw of mutants with seed 1 on release 2.2's RTL, outside sign-off, had
left six survivors that the main testbench does not catch (run record ECO
04): the in-use count's read in the context unit, the template memory's grant
in the frame builder, the install hold of the key expander, the refusal wait
of the crossing, the template access decode of the register block and the
address phase decode of the AHB slave. A second testbench of ``kasai_msg``,
``tests/kasai_msg_rules_tb.sv`` (d2969ef), now checks the rules behind them
at the ports, and sign-off takes it as an extra bench in three runs
(7ef52f1). The testbench README describes its runs and limits.

Mutants
-------

Each command below ran with ``-j 4`` and the variant's settings, each with an
``--out`` folder of its own outside the work tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
     - mutants, all / control
     - time
   * - ``--only mutants --seed 1``, main bench alone (run record ECO 04)
     - 2.2
     - pass, six survivors
     - 26 of 30 / 18 of 20
     - 7 min 7 s
   * - ``--only mutants --seed 1``, both benches
     - 2.2
     - pass, no survivor
     - 30 of 30 / 20 of 20
     - 6 min 16 s
   * - ``--only lock,design,bench,coverage,mutants``
     - 2.2
     - pass, lines 99.84%, branches 99.48%
     - 30 of 30 / 19 of 20
     - 7 min 8 s
   * - ``--only lock,design,bench,coverage,mutants``
     - 2.0 (compact design file)
     - pass, lines 99.83%, branches 99.29%
     - 30 of 30 / 19 of 20
     - 6 min 48 s
   * - ``--only coverage``
     - 1.0 (plain ``design.json``)
     - pass, the three new runs print BENCH PASS
     - not run
     - 50 s

The lock check was not applicable in these runs, which ran in a clone of the
tree. Each of the six was also repeated alone from the ``.log.cmd`` of its
run and failed:

.. code-block:: text

   1   installs   install of stream 8 AN 0 still busy 2002 ns after its INSTALL write,
                  with no frame of its round-key storage in flight
   9   templates  template word 0 of stream 1 line 0, read at once (0x8100) read
                  0x7d93290a, expected 0x6450a01d
   12  installs   install of stream 1 ended 4535 ns after its INSTALL write, only once
                  stream 0's back-to-back frames had stopped
   18  bus        read of 0x0014 during the core reset ended with ERROR after 6 wait
                  states, expected 8
   95  templates  as mutant 9
   104 bus        REKEY_ENABLE after a write to another slave (0x0014) read 0x0badcafe,
                  expected 0x00005a3c

The survivor of sign-off's own draw is still number 105, the reset value of
bit 0 of ``issue_kind`` in the plaintext former. The former writes that field
with the first AAD block's code in its prepare state, which every frame passes
after a reset before a block is issued, and until then the field reaches only
logic whose valid bits are low. No port shows it, so it has no test.

Four-state runs
---------------

The bench targets now take the patched copy's RTL, bench and run list with
``VARIANT=mended`` (10cf661, 9f3b51c). ``make bench VARIANT=mended`` passed
all 12 runs in Verilator, and ``make bench-five VARIANT=mended`` passed its
five runs with five round units (``workload`` at 37.25 Gb/s, first beat 40 in
``threshold`` and 45 to 47 in the others, above the specification's 40, as on
release 2.0). ``make bench-four-state VARIANT=mended`` ran the same
12 runs in the four-state simulator with its seed 1. Eleven passed. The run
``test=next_missing_enable,seed=12,then=icv_error`` printed BENCH PASS with
749 frames checked but exited with status 1, because one of the context unit's
assertions failed in 158 consecutive cycles::

   ERROR: build/mended/source/rtl/sa_context.sv:703: sa_context: usable bit of
          stream 9 disagrees with its table entry
          Time: 37807862  Scope: kasai_msg_tb.dut.u_context

The failures start after the core reset that begins the chained ``icv_error``
part. Its register test enables stream 9 on AN 3 while stream 9 has had only
AN 0 installed since power-up, and disables it again without sending a frame.
A scratch copy of the context unit that printed the operands showed, in each
of the 158 cycles, the usable bit unknown, enable 1, current AN 3 and the
round-key record of stream 9 at ``x0``. The record of the storage for
``AN[0]`` = 1 is unknown because no install has filled that storage, which
the interface leaves undefined until the storage's first install, so the
usable bit and the assertion's own term are both unknown. In two-state
simulation the two agree. No descriptor of stream 9 arrived in the window,
so no frame was affected.

The run stays a listed miss. On silicon the record of a storage that was
never filled holds a random value, so a stream enabled on such an AN sends
or drops its frames at random, as the interface allows. Only the four-state
run shows it.

.. list-table:: ``make bench-four-state VARIANT=mended`` (wall times on the shared machine)
   :header-rows: 1

   * - run
     - time (s)
     - result
     - first beat (cycles)
   * - ``test=traffic,seed=1``
     - 2.2
     - pass
     - 34
   * - ``test=threshold,seed=2``
     - 1.2
     - pass
     - 40
   * - ``test=install,seed=3,then=round_keys``
     - 3.2
     - pass
     - 40
   * - ``test=registers,seed=4,then=pn_order``
     - 1.7
     - pass
     - 40
   * - ``test=short_frames,seed=5,then=frames_sent``
     - 0.9
     - pass
     - 40
   * - ``test=core_reset,seed=6``
     - 2.1
     - pass
     - 38
   * - ``test=fabric_reset,seed=7``
     - 1.9
     - pass
     - 39
   * - ``test=both_resets,seed=8``
     - 0.9
     - pass
     - 34
   * - ``test=workload,seed=9``
     - 1.8
     - pass, 30.45 Gb/s
     - 40
   * - ``test=cases,seed=10``
     - 1.3
     - pass
     - 40
   * - ``test=traffic,seed=11,icv_error_mask=8124``
     - 2.1
     - pass
     - 36
   * - ``test=next_missing_enable,seed=12,then=icv_error``
     - 2.4
     - **fails**: exit 1 on the assertion above, BENCH PASS printed
     - 40

Not covered
-----------

* The install limits of the rules testbench are its own, because the
  interface gives no time for an install.
* The rules testbench fills each in-use count to five. It does not judge
  ``ahb_hreadyout`` and ``ahb_hresp`` while another slave owns the data
  phase, and it compares no ciphertext or ICV.
* The four-state simulator did not run the rules testbench.
