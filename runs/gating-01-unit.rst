Gating 01: unit bench of the memory clock gates
===============================================

In release 1.2 (``KASAI_GATED_MACROS``) each SRAM macro clock passes through
an ICG in its wrapper, so that it pulses only in a cycle that accesses the
port. The packet-number write clock may also pulse in a cycle whose write was
dropped because the packet number read is exhausted, and in scan shift every
clock runs. The two assertions of ``macro_clock_gate`` state this rule. The
bench ``tests/unit/macro_gating_tb.sv`` holds the five wrappers with their
macro models and the kit's ICG model, and checks the same rule from its own
drive, beside those assertions.

Bench
-----

Every cycle, each port gets a random read, write or idle cycle. The access
rate of each port is redrawn about every 64 cycles from 0, 10, 50, 90 and 100
percent, so that long idle stretches and back-to-back accesses both occur.
Scan shift comes in bursts of one to six cycles, about once in 150 cycles,
with random accesses driven that the wrapper must block. The packet-number
port gets a random write candidate on ``write_clock_enable``, a write in 75%
of the candidates, and ``write_dropped`` in the others. A read is compared
with a reference copy when its address has been written.

At each falling edge of the core clock the bench judges the pulses of the
rising edge before it. An access or scan shift cycle must have exactly one
pulse, a dropped-write cycle may have one, and any other cycle must have
none. A run also fails unless every gate saw accesses, idle cycles, scan
shift and at least two openings, and the write port saw a dropped write.

Runs
----

The runs used the RTL of commit 31e2d9f. ``make unit-gating`` linted the five
wrappers with the define (Verilator ``-Wall``, no warnings), ran seeds 1 to 3
of 4,000 cycles in Verilator, and ran the twelve runs that must fail below. It passed in 12 s, most of it the
Verilator build. ``make gating-four-state`` ran seeds 1 to 3 in the four-state
simulator and passed in 1.4 s. Seeds 4 to 11 at 20,000 cycles were also run
once in Verilator, and passed.

Pulse counts of seed 1 in Verilator:

.. list-table::
   :header-rows: 1

   * - gate
     - pulses
     - access cycles
     - scan shift cycles
     - dropped writes
     - idle cycles
   * - key
     - 2188
     - 2077
     - 111
     - 0
     - 1815
   * - H
     - 2546
     - 2435
     - 111
     - 0
     - 1457
   * - template
     - 2777
     - 2666
     - 111
     - 0
     - 1226
   * - round key
     - 2317
     - 2206
     - 111
     - 0
     - 1686
   * - packet number read
     - 2943
     - 2832
     - 111
     - 0
     - 1060
   * - packet number write
     - 2984
     - 2174
     - 111
     - 699
     - 1019

Every pulse fell in an access, scan shift or dropped-write cycle, and every
dropped write pulsed, because the write clock's enable is the write
candidate. The other seeds and the four-state runs balance in the same way
(four-state seed 1 gave 2566 key pulses for 2454 accesses and 112 scan shift
cycles). Seed 1 compared 1238 key, 1346 H, 1240 template, 914 round-key and
2745 packet-number reads with the reference.

Runs that must fail
-------------------

``+hold_enable=GATE`` forces the gate's enable high (``clock_enable``, or
``read_clock_enable`` for the packet-number read port), and for the write
port the bench drives ``write_clock_enable`` high. ``+drop_enable=GATE``
holds the enable low. The target takes such a run as expected only if it
exits with an error and its first line that reports an error or a failure
names that gate's instance and the assertion's message. All twelve ended on
their own gate, the held runs at the first rising edge (which has no
access) and the dropped runs at the gate's first access.

.. code-block:: text

   held key: [0] %Error: macro_clock_gate.sv:26: Assertion failed in macro_gating_tb.u_key.u_clock_gate: macro_clock_gate: memory clock pulse in a cycle with no access
   held h: [0] %Error: macro_clock_gate.sv:26: Assertion failed in macro_gating_tb.u_h.u_clock_gate: macro_clock_gate: memory clock pulse in a cycle with no access
   held template: [0] %Error: macro_clock_gate.sv:26: Assertion failed in macro_gating_tb.u_template.u_clock_gate: macro_clock_gate: memory clock pulse in a cycle with no access
   held rk: [0] %Error: macro_clock_gate.sv:26: Assertion failed in macro_gating_tb.u_rk.u_clock_gate: macro_clock_gate: memory clock pulse in a cycle with no access
   held pn_read: [0] %Error: macro_clock_gate.sv:26: Assertion failed in macro_gating_tb.u_pn.u_read_clock_gate: macro_clock_gate: memory clock pulse in a cycle with no access
   held pn_write: [0] %Error: macro_clock_gate.sv:26: Assertion failed in macro_gating_tb.u_pn.u_write_clock_gate: macro_clock_gate: memory clock pulse in a cycle with no access
   dropped key: [2000] %Error: macro_clock_gate.sv:33: Assertion failed in macro_gating_tb.u_key.u_clock_gate: macro_clock_gate: memory access with its clock gated off
   dropped pn_write: [2000] %Error: macro_clock_gate.sv:33: Assertion failed in macro_gating_tb.u_pn.u_write_clock_gate: macro_clock_gate: memory access with its clock gated off

The other four dropped runs gave the same line for their own gate. The twelve
runs were also made once in the four-state simulator, and each stopped first
on the same gate and message.

The bench's own checks were seen to fail on four edited copies, built outside
the checkout and run with seed 1. In the last two the gate's assertion cannot
fire, because its ``access`` input was tied to the edited enable.

.. list-table::
   :header-rows: 1

   * - edit
     - first bench failure
   * - register file returns the word written in the same cycle
     - packet number read 0xbc0d6aa0cb09494a, expected 0x01fce9ad57f2cc87 (cycle 21)
   * - 256x128 model reads the neighbouring address
     - template read, wrong word (cycle 34)
   * - key wrapper enable tied high
     - key: clock pulse in a cycle with no access (cycle 1)
   * - H wrapper enable low on writes
     - h: access with no clock pulse (cycle 3)

With the last two binaries, the held-enable target refused the runs because
their first failure was a bench line and not the gate's assertion, and it
refused a stand-in run that passed.

Not covered
-----------

The bench drives its inputs 0.1 ns after the rising edge, so it never sees a
gated clock race a flop of the same edge. The context bench compiled with the
define passed seeds 1 to 3 in Verilator with no assertion firing, but it was
run once by hand and is not a target. The bench drives ``write_clock_enable``
and ``write_dropped`` itself, so their generation in the context unit is not
tested here, and that context run did not count dropped-write pulses.

The four-state target runs the passing seeds only, because the simulator
reports the failing instance on a line of its own, which the target's check
does not read. Timing of the ICG enable and of the gated clock tree, and
simulation of the synthesized netlist with its clock gates, were not run.

The whole block in the four-state simulator
-------------------------------------------

The locked bench of the whole block, built with the define (``make
bench-four-state VARIANT=gated``), then failed all eleven of its runs, each
after BENCH PASS, on the same seven assertions at the first five rising edges
of ``core_clk``:

.. code-block:: text

   ERROR: rtl/macro_clock_gate.sv:26: macro_clock_gate: memory clock pulse in a cycle with no access
          Time: 428  Scope: kasai_msg_tb.dut.u_framer.u_template.u_clock_gate

Before the reset has acted every enable is unknown, so the gate's output
moves from or to unknown on each edge, which counts as a rising edge, and the
access is unknown too. The unit bench drives known enables from its first
cycle, and Verilator has no unknown value, so neither saw it. The assertions
now judge no cycle whose enable or access is unknown (commit 4f14f64). The
eleven runs then passed in the four-state simulator and in Verilator (``make
bench VARIANT=gated``), and ``make unit-gating`` still failed each held and
dropped enable as before. The netlist is unchanged, since the assertions are
not synthesized. An enable that is unknown after the reset is no longer
caught by these assertions.
