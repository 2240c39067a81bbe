Kasai-MSG interface
===================

Register map
------------

AHB-Lite addresses are byte addresses. Only 32-bit accesses (``HSIZE`` = 2) to
word-aligned addresses are supported; any other size ends with an ERROR
response. Within a register word, byte 0 of a byte string (key, salt, SSCI,
SCI, template) is in bits 31:24. Unmapped addresses read 0 and ignore writes,
with an OKAY response. Fields not listed read 0.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B4D5347
   * - 0x0004
     - ``CONFIG``
     - RO
     - [3:0] number of round units; [12:8] number of streams (16)
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] core running (the core reset, synchronized to ``fabric_clk``, is released)
   * - 0x0010
     - ``REKEY_PENDING``
     - W1C
     - [15:0] one bit a stream, set when the stream switches to its next association
   * - 0x0014
     - ``REKEY_ENABLE``
     - RW
     - [15:0] which pending bits drive ``irq``
   * - 0x0018
     - ``NEXT_MISSING``
     - W1C
     - [15:0] set when a frame reaches the threshold while the next association is not ready
   * - 0x0020
     - ``FRAMES_SENT``
     - RW
     - [31:0] frames whose last beat was taken; wraps; a write sets the value
   * - 0x0024
     - ``DROP_EXHAUSTED``
     - RW
     - [31:0] descriptors dropped on an exhausted association; a write sets the value
   * - 0x0028
     - ``DROP_INVALID``
     - RW
     - [31:0] descriptors dropped for a disabled stream or a length out of range; a write sets the value
   * - 0x0040 to 0x004C
     - ``KEY0`` to ``KEY3``
     - WO
     - key bytes 0 to 15 for the next install
   * - 0x0050 to 0x0058
     - ``SALT0`` to ``SALT2``
     - WO
     - salt bytes 0 to 11 for the next install
   * - 0x005C
     - ``SSCI``
     - WO
     - SSCI bytes 0 to 3 for the next install
   * - 0x0060
     - ``INSTALL``
     - WO
     - write [3:0] stream, [5:4] AN: starts an install of the staged key, salt and SSCI
   * - 0x0064
     - ``INSTALL_STATUS``
     - RO
     - [0] busy; [1] last command rejected; [2] last command done; [7:4] its stream; [9:8] its AN

Registers of stream s (0 to 15) at 0x1000 + 0x40 * s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - [0] enable; [1] PRBS payload (0 counting); [15:8] header length in bytes (14 to 255); [17:16] current AN, written only while the stream is disabled and its enable bit stays 0 in the same write
   * - 0x04
     - ``STATE``
     - RO
     - [1:0] current AN; [4] next association ready
   * - 0x08
     - ``THRESHOLD_LO``
     - RW
     - bits 31:0 of the threshold; a write is held until the high word is written
   * - 0x0C
     - ``THRESHOLD_HI``
     - RW
     - bits 63:32; a write commits all 64 bits at once
   * - 0x10
     - ``SCI_LO``
     - RW
     - SCI bytes 4 to 7; a write is held until the high word is written
   * - 0x14
     - ``SCI_HI``
     - RW
     - SCI bytes 0 to 3; a write commits all 64 bits at once
   * - 0x20 + 8 * AN
     - ``PN_LO``
     - RW
     - bits 31:0 of the next PN of (s, AN); a read also captures bits 63:32; a write is held
   * - 0x24 + 8 * AN
     - ``PN_HI``
     - RW
     - bits 63:32; a read returns the word captured by the last ``PN_LO`` read; a write commits all 64 bits to the packet-number memory

One holding register serves every low-word write, and one capture register
every ``PN_LO`` read, so software writes a 64-bit field as its low word and then
its high word, with no other low-word write between them.

Header templates at 0x8000 + 0x100 * s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

256 bytes a stream, as 16 lines of 16 bytes. The word at offset ``4w`` holds
template bytes ``4w`` to ``4w + 3``. Writes to the first three words of a line
are held, and a write to the last word (offset 0xC within the line) writes the
whole line. Reads return the stored line's word.
