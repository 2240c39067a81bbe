Kasai-MSG microarchitecture
===========================

This document fixes the units of ``kasai_msg``, the signals between them and the
conventions that every unit shares. The block's behaviour at its ports is given
in the interface document. All units except ``ahb_slave`` and the fabric half of
``cdc_bridge`` run on ``core_clk``.

Conventions
-----------

* Every unit has ``clk`` and ``rst``. ``rst`` is active high and synchronous,
  driven by a ``reset_sync`` of its own domain. No flop in the design has an
  asynchronous reset, because the kit's scan flops have none.
* Data flops that never need a defined value after reset (FIFO storage, datapath
  pipeline registers, the crossing's held fields) have no reset. Every valid bit,
  counter, pointer and state register is reset.
* A 128-bit block holds byte 0 in bits 127:120 (AES and GCM order). On the output
  stream byte 0 is in ``tx_tdata[7:0]``, as AXI4-Stream requires.
* Packed types are in ``kasai_pkg``: ``frame_t`` (one admitted frame) and
  ``block_kind_e`` (keystream, J0, H).
* Credits are used where a producer must not be stopped: a producer holds a
  credit for each free entry of the consumer's FIFO, spends one on each push and
  gets one back on a one-cycle pop pulse from the consumer.
* SRAMs, clock gates and synchronizers are instantiated only through their
  wrappers: ``sram_rk_256x128``, ``sram_key_64x256``, ``sram_h_128x64``,
  ``sram_pn_64x64``, ``sram_template_256x128``, ``clock_gate``, ``sync_cell``,
  ``reset_sync``. A wrapper reads in one cycle (address in cycle n, data valid in
  cycle n+1), holds its enables low while ``scan_en`` is high, and has a
  write-first or read-first behaviour that no unit relies on: a unit never
  reads and writes one address in the same cycle.
* ``ROUND_UNITS`` is a parameter of ``kasai_msg``, ``cipher_ring`` and
  ``block_injector`` (2 or 5). It is passed down and never overridden by a bench.

Payload and frame format
------------------------

The descriptor, the output frame and the cipher suite are defined in the
interface document. The points below are those that several units implement.

* Secure data is ``S = length - 12`` bytes: template bytes 12 to
  ``header_length - 1``, then ``length - header_length`` payload bytes.
* Counting payload: payload byte k is byte ``k mod 4`` (big-endian) of the 32-bit
  word ``seed + floor(k/4)`` (modulo 2^32).
* PRBS payload: PRBS-31, ``x^31 + x^28 + 1``, Fibonacci form. The state
  ``r[30:0]`` starts at ``seed[30:0]``, or at all ones when that is zero. Each
  step computes ``b = r[30] ^ r[27]``, shifts ``r = {r[29:0], b}`` and emits
  ``b``. The first emitted bit is the most significant bit of payload byte 0.
* Output frame bytes: 0 to 11 template bytes 0 to 11 (DA, SA); 12 and 13 the
  EtherType 88-E5; 14 the TCI and AN (``0x2C | AN``); 15 the short length
  (``S`` when ``S < 48``, else 0); 16 to 19 the low 32 bits of the PN, most
  significant byte first; 20 to 27 the stream's SCI; then ``S`` bytes of
  ciphertext; then the 16-byte ICV. A frame is ``length + 32`` bytes.
* IV is the 96-bit salt XOR (SSCI, PN), SSCI in the first four bytes and the
  64-bit PN in the last eight. J0 is ``IV || 0x00000001``. Keystream block i
  (i = 1, 2, ...) is ``E(K, IV || i+1)``. H is ``E(K, 0)``. The additional data
  is output bytes 0 to 27, so GHASH takes two additional-data blocks (the second
  padded with zeros), the ciphertext blocks (the last padded with zeros) and the
  length block ``(224, 8*S)``.

Context unit (``sa_context``)
-----------------------------

Holds the stream table in flops, the packet-number memory (``sram_pn_64x64``,
one read and one write port) and the in-use counters. Stages C0 and C1 as in the
plan, with the forward of C1's whole result (AN, next-ready, PN+1) into C0 and
C1. Stream table per stream: ``enable``, ``prbs``, ``header_length[7:0]``,
``current_an[1:0]``, ``next_ready``, ``threshold[63:0]``.

Descriptor admission in C0 and C1:

* A descriptor of a disabled stream, or with a length below the stream's header
  length, below 14 or above 9,600, is consumed, dropped and counted
  (``drop_invalid``). It reads and writes no packet number.
* A descriptor whose PN reads 0 (exhausted) is dropped and counted
  (``drop_exhausted``), writes nothing back, and still switches the stream when
  the next association is ready.
* Otherwise C1 writes PN+1 back and pushes a ``frame_t`` into the frame queue.
  When ``PN >= threshold`` and ``next_ready`` is set, the frame is the last on
  its AN. The stream then moves to AN+1 (modulo 4), ``next_ready`` is cleared
  and a rekey event for the stream is raised. When ``PN >= threshold`` and
  ``next_ready`` is clear, the stream stays and a next-missing event is raised.
* ``desc_ready`` (at the context's input) is low in reset, while the frame
  queue has no credit for every descriptor in C0 and C1 plus one, and while a
  software packet-number access owns the memory.

Software packet-number access. A read or write request from ``core_regs`` first
stops descriptor acceptance and waits until C0 and C1 are empty (at most two
cycles). It then reads or writes the memory in a cycle of its own and clears the
forward, so that the next descriptor reads the memory afresh. A descriptor
accepted before the access is therefore ordered before it, and one accepted
after it sees the written value.

Install admission. An install command ``(stream, an)`` enters C0 like a
descriptor, in order with descriptors. In C1 it is accepted when the stream is
disabled, or when ``an == current_an + 1``; otherwise it is rejected. On
acceptance ``next_ready`` is cleared when ``an[0] == (current_an + 1)[0]``.
The accepted install then waits until the in-use count of
``(stream, an[0])`` is zero, and is then handed to the key expander. When the
expander reports the job done, ``next_ready`` is set if ``an`` equals
``current_an + 1`` at that time. Software writing a new ``current_an`` (allowed
only while the stream is disabled) clears ``next_ready``.

In-use counts. One count for each ``(stream, an[0])``, 32 in all, five bits
each. A frame is counted from C1, when it is pushed into the frame queue,
until its J0 block leaves the ring (``j0_exit_valid``). Counting from C1 keeps
the late AN choice of the one-cycle loop off the counter index, and is safe
because an install passes C0 and C1 behind every earlier descriptor.

Cipher group (``block_injector``, ``cipher_ring``, ``aes_round``, ``key_expander``)
--------------------------------------------------------------------------------

``block_injector`` holds the frame queue (8 entries, credits returned to the
context), the key memory (``sram_key_64x256``, word ``{key, salt, ssci}`` at
address ``{stream, an}``) and the H memory (``sram_h_128x64``, address
``{stream, an, half}``, half 0 holding H bytes 0 to 7). For each frame it reads
the key word and both halves of H, pushes H into the GHASH unit's H FIFO, pushes
the ``frame_t`` into the frame builder's frame FIFO, forms IV, and injects the
keystream blocks and then the J0 block, each whitened with round key 0 (the
key). It injects only into an empty slot at the input of unit 0, and only with
a credit for the exit FIFO that the block goes to (keystream FIFO in the frame
builder, 8 entries; J0 FIFO in the GHASH unit, 4 entries).

``cipher_ring`` holds the round units, the slot tags and both round-key
memories (``sram_rk_256x128``; odd rounds 1, 3, 5, 7, 9 and even rounds 2, 4,
6, 8, 10, each at ``{stream, an[0], index}``). It reads a unit's memory one
cycle ahead of the block entering the unit, and accepts a round-key write only
in a cycle in which no block enters that unit. Blocks leave after round 10 in
injection order: keystream blocks to the frame builder, J0 blocks to the GHASH
unit, H blocks to the injector's H holding register. With five units each unit
holds two register banks of round keys, tagged with the full ``{stream, an}``.

``key_expander`` runs one install at a time: it writes the key word into the
key memory, computes round keys 1 to 10 and writes them into the ring's
round-key memories, asks the injector to leave one slot empty between frames
while it writes, then has the injector inject the H block. The injector writes
H from its holding register into the H memory in two cycles in which it does
not read, and reports ``h_written``. The expander then reports the install
done to the context unit.

The interface of this group to the rest of the block:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``fq_push``, ``fq_frame``
     - context to injector
     - 1, ``frame_t``
     - push into the frame queue
   * - ``fq_pop``
     - injector to context
     - 1
     - one frame queue entry freed
   * - ``j0_exit_valid``, ``j0_exit_stream``, ``j0_exit_an``, ``j0_exit_block``
     - ring to context and GHASH
     - 1, 4, 2, 128
     - a J0 block leaves the ring (E(K, J0))
   * - ``ks_exit_valid``, ``ks_exit_block``
     - ring to frame builder
     - 1, 128
     - a keystream block leaves the ring
   * - ``ks_pop``
     - frame builder to injector
     - 1
     - one keystream FIFO entry freed
   * - ``j0_pop``
     - GHASH to injector
     - 1
     - one J0 FIFO entry freed
   * - ``fi_push``, ``fi_frame``
     - injector to frame builder
     - 1, ``frame_t``
     - the next frame, in injection order (frame FIFO of 8 entries)
   * - ``fi_pop``
     - frame builder to injector
     - 1
     - one frame FIFO entry freed
   * - ``hq_push``, ``hq_h``
     - injector to GHASH
     - 1, 128
     - the next frame's H (H FIFO of 4 entries)
   * - ``hq_pop``
     - GHASH to injector
     - 1
     - one H FIFO entry freed
   * - ``install_go_valid``, ``install_go_ready``, ``install_go_stream``, ``install_go_an``, ``install_go_key_word``
     - context to expander
     - 1, 1, 4, 2, 256
     - an admitted install whose in-use count is zero
   * - ``install_done_valid``, ``install_done_stream``, ``install_done_an``
     - expander to context
     - 1, 4, 2
     - H of the install is written

The internal signals between the injector, the ring and the expander are the
cipher group's own.

Frame builder and GHASH (``frame_builder``, ``ghash_unit``)
----------------------------------------------------------

``frame_builder`` holds the frame FIFO, the keystream FIFO, the SCI table (16
entries of 64 bits, in flops) and the template memory
(``sram_template_256x128``, address ``{stream, line}``). It forms the header
beats, the plaintext blocks aligned to the secure data, XORs them with the
keystream, sends the additional-data, ciphertext and length blocks to the GHASH
unit, shifts the data by 12 bytes into output beats, inserts the ICV and sets
``tkeep`` and ``tlast``. It offers the first beat of a frame only when the rest
of the frame can follow at one beat every six cycles without ``tvalid``
falling.

``ghash_unit`` holds the H FIFO, the J0 FIFO and the multiplier, which takes 32
bits of H a cycle (four cycles a block). It takes a frame's H from the H FIFO
without a gap and returns the ICV (GHASH XOR E(K, J0)).

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``gh_valid``, ``gh_ready``, ``gh_block``, ``gh_last``
     - frame builder to GHASH
     - 1, 1, 128, 1
     - additional-data, ciphertext and length blocks; ``gh_last`` on the length block
   * - ``icv_valid``, ``icv_ready``, ``icv``
     - GHASH to frame builder
     - 1, 1, 128
     - the frame's ICV
   * - ``j0_arrival``
     - GHASH to frame builder
     - 1
     - an E(K, J0) block entered the J0 FIFO; the frame builder counts it for the first-beat rule

Registers and crossing (``ahb_slave``, ``cdc_bridge``, ``core_regs``)
-------------------------------------------------------------------

``ahb_slave`` decodes AHB-Lite on ``fabric_clk``, answers the registers that
need no core access (``ID``, ``CONFIG``, ``STATUS``) itself and sends every
other access over ``cdc_bridge``. ``core_regs`` executes an access in the core
domain and drives the request ports below. Every request is a one-cycle
``*_valid`` held until a one-cycle ``*_done``.

.. list-table::
   :header-rows: 1

   * - signals
     - unit
     - meaning
   * - ``table_write_valid``, ``table_write_stream``, ``table_write_field`` (0 control, 1 threshold), ``table_write_data[63:0]``
     - context
     - a stream table write, applied in one cycle
   * - ``table_read_stream``, ``table_read_control[31:0]``, ``table_read_threshold[63:0]``
     - context
     - read of one stream's entry; the register decode copies it three edges after presenting the stream
   * - ``pn_access_valid``, ``pn_access_write``, ``pn_access_stream``, ``pn_access_an``, ``pn_access_wdata[63:0]``, ``pn_access_done``, ``pn_access_rdata[63:0]``
     - context
     - a packet-number read or write
   * - ``install_cmd_valid``, ``install_cmd_stream``, ``install_cmd_an``, ``install_cmd_key_word[255:0]``, ``install_cmd_done``, ``install_cmd_accepted``
     - context
     - an install command and whether it was accepted
   * - ``install_busy``
     - context
     - an install is waiting or running
   * - ``event_rekey_valid``, ``event_rekey_stream``, ``event_next_missing_valid``, ``event_next_missing_stream``, ``event_drop_invalid``, ``event_drop_exhausted``
     - context
     - events for the pending bits and counters
   * - ``sci_write_valid``, ``sci_write_stream``, ``sci_write_data[63:0]``, ``sci_read_stream``, ``sci_read_data[63:0]``
     - frame builder
     - the SCI table; ``sci_read_data`` holds the entry of the stream presented two cycles before, because both the select and the word are registered in the frame builder
   * - ``template_access_valid``, ``template_access_write``, ``template_access_address[7:0]``, ``template_access_wdata[127:0]``, ``template_access_done``, ``template_access_rdata[127:0]``
     - frame builder
     - a template line read or write; it waits for a cycle in which the frame builder does not read
   * - ``event_frame_sent``
     - frame builder
     - the last beat of a frame was taken

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted low, asynchronously, for at
least 100 ns each with both clocks running (118 ``core_clk`` cycles, 40
``fabric_clk`` cycles). ``reset_sync`` turns each into a synchronous reset of
its domain, three flops deep. In the core domain each unit takes its reset
from a register of its own (``u_<unit>_reset_q``) behind the synchronizer, so
every core unit enters and leaves reset four cycles after the pin, and the
ports five edges after it.

The core reset alone clears every control register of the core domain: the
stream table (every stream disabled, AN 0, next-ready clear, threshold 0), the
pending bits, the enable mask, the counters, the install job, the in-use counts
and every FIFO and pipeline valid. Memory contents, the SCI table and the
staged key are kept. The output frame in progress is cut, ``tx_tvalid`` is low
from the first cycle of the synchronized reset, and ``desc_ready`` is low until
the reset is released. An AHB access that needs the core while the core is in
reset, or that the core reset cuts before it is acknowledged, ends with an
ERROR response. ``irq`` falls once the cleared pending bits reach the fabric
domain.

The fabric reset alone clears the AHB slave and the fabric half of the
crossing, and drives ``irq`` and ``HRESP`` low and ``HREADYOUT`` high while it
lasts. The core keeps sending frames. An access that the fabric reset cuts is
still completed by the core, so a cut write may or may not take effect, and a
cut read is lost. The first access after the fabric reset is served normally.

The minimum length covers, for the core reset, the fabric side seeing it and
ending the cut access, and for the fabric reset, the longest core access and
its acknowledge. After either reset the handshake is idle on both sides.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``sram_rk_256x128``, ``sram_template_256x128``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``sram_key_64x256``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``sram_h_128x64``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``sram_pn_64x64``
     - ``clk``, ``scan_en``, ``re``, ``raddr[5:0]``, ``rdata[63:0]``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``
   * - ``sync_cell``
     - ``clk``, ``rst``, ``d``, ``q`` (two stages)
   * - ``reset_sync``
     - ``clk``, ``rst_n_async``, ``rst`` (active high, synchronous)
   * - ``register_slice``
     - ``clk``, ``rst``, ``in_valid``, ``in_ready``, ``in_data``, ``out_valid``, ``out_ready``, ``out_data``; parameter ``WIDTH``; full rate, two entries read in turn by a registered pointer, so the downstream ready reaches only control flops

``rdata`` holds the word read in the previous cycle in which ``ce`` (or ``re``)
was high and ``we`` low. Storage arrays in flops (FIFOs, tables, banks) take
their clock from a ``clock_gate`` enabled by their write enable; synthesis
infers no further clock gates.
