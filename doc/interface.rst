Chaconne-ODN interface
======================

This manual gives what is seen at the ports and registers of ``odn_top`` and
``odn_tile``. Everything a testbench needs is stated here once. Internal
structure and timing derivations are in the Chaconne-ODN specification.

Conventions
-----------

All signals are active high unless the name ends in ``_n``. Every
synchronous port of the core interfaces is sampled and launched on the rising
edge of ``core_clk``. A transfer on a valid/ready port completes on a rising
edge at which both valid and ready are high. The write and command ports
follow the usual valid/ready rules: once valid is raised, the payload stays
stable and valid stays high until the transfer completes.

A fragment is 512 bits, 32 lanes of 16 bits, stored as four 128-bit words.
Word *w* holds lanes 8w to 8w+7, and lane *L* of a word occupies bits
16(L mod 8)+15 to 16(L mod 8). Byte 0 of a lane is its bits 7 to 0.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 889 ps
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``tck``
     - in
     -
     - TAP clock, 20 ns, asynchronous to both
   * - ``core_rst_n``
     - in
     - async
     - core reset, synchronized inside for assertion and release
   * - ``hreset_n``
     - in
     - async
     - AHB-Lite reset, synchronized inside for assertion and release
   * - ``trst_n``
     - in
     - async
     - TAP reset, acts asynchronously, also with ``tck`` stopped
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - core_clk
     - write port handshake
   * - ``wr_addr[9:0]``
     - in
     - core_clk
     - bits 9 to 7 bank, bits 6 to 0 word pair *p*
   * - ``wr_word_en[1:0]``
     - in
     - core_clk
     - bit 0 writes word 2p, bit 1 writes word 2p+1
   * - ``wr_data[255:0]``
     - in
     - core_clk
     - bits 127 to 0 for word 2p, bits 255 to 128 for word 2p+1
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - core_clk
     - command port handshake
   * - ``cmd_a_index[6:0]``
     - in
     - core_clk
     - A fragment index
   * - ``cmd_b_index[4:0]``
     - in
     - core_clk
     - B fragment index
   * - ``op_a[4095:0]``
     - out
     - core_clk
     - A operands, tile *t* in bits 512t+511 to 512t
   * - ``op_b[4095:0]``
     - out
     - core_clk
     - B operands, tile *t* in bits 512t+511 to 512t
   * - ``op_valid[7:0]``
     - out
     - core_clk
     - bit *t* is high in every cycle in which tile *t* drives operands
   * - ``ahb_*``
     - in/out
     - hclk
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hresp``,
       ``hrdata[31:0]`` out)
   * - ``tap_tms``, ``tap_tdi``
     - in
     - tck
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - tck
     - launched on the falling edge of ``tck``; 0 outside Shift-IR and
       Shift-DR and while ``trst_n`` is asserted
   * - ``mon_alert[7:0]``
     - out
     - async
     - bit *t* is the droop and thermal alert of tile *t*, unregistered
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and scan test mode, 0 in functional use
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     -
     - scan chains; bits 4t+3 to 4t belong to tile *t*, bits 32 to 38 to
       the top's ``core_clk`` domain and bit 39 to its ``hclk`` domain

Until the scan chains are stitched in the layout, ``scan_out`` is driven low
and ``scan_in`` is unread.

Bank map and addressing
-----------------------

There are eight banks of 256 words of 128 bits. Tiles 0 to 3 form the north
row (row 0) and tiles 4 to 7 the south row (row 1). Bank *t* holds

* the B fragments of tile *t*, and
* word *t* mod 4 of every A fragment of row *t* div 4.

Each bank has an A base and a B base register (AHB-Lite, below). For a
command with A index *a* and B index *b*, bank *t* supplies

* A word *t* mod 4 of row *t* div 4 from address (A base + *a*) mod 256, and
* B word *w* (0 to 3) of tile *t* from address (B base + 4b + w) mod 256.

Write port
----------

A write beat writes up to two words of one bank. With ``wr_addr`` = {bank,
*p*}, word 2p takes ``wr_data[127:0]`` when ``wr_word_en[0]`` is high and word
2p+1 takes ``wr_data[255:128]`` when ``wr_word_en[1]`` is high. A word whose
enable is low keeps its contents. A beat with both enables low is accepted and
changes nothing. The write buffer holds two beats.

``wr_ready`` is low while ``core_rst_n`` is asserted, while the block hands the
banks to memory BIST, and while the buffer is full. After ``core_rst_n``
falls, no transfer completes on the fourth rising edge of ``core_clk`` or any
later one until the release. Where the fall is too close to an edge to be
sampled, this starts one edge later.

Command port
------------

A command names one A index and one B index. It makes every tile *t* receive
one A fragment (that of row *t* div 4) and its own B fragment, as given by the
bank map, and drain them as one frame of 8 cycles. The command queue holds
four commands.

``cmd_ready`` is low while ``core_rst_n`` is asserted, from the same edge as
``wr_ready``, until the reload of the
configuration after a reset of either domain has completed, while a
configuration write is being loaded, while the banks are handed to memory
BIST, and while the queue is full.

Ordering of writes and commands
-------------------------------

Writes and commands take effect in acceptance order. A command reads every
word written by a beat accepted before it and no word written by a beat
accepted after it. A write beat and a command accepted on the same edge are
ordered with the write first. Two beats to one word take effect in acceptance
order. Commands are drained by every tile in acceptance order.

Operand outputs
---------------

For each command, tile *t* raises ``op_valid[t]`` for exactly 8 consecutive
cycles, frame cycles *c* = 0 to 7. In frame cycle *c*, dot-product unit *d*
(0 to 7) of tile *t* receives

* ``op_a[512t+64d+63 : 512t+64d]``: A row *m*, lanes *j* = 0 to 3 in bits
  16j+15 to 16j;
* ``op_b[512t+64d+63 : 512t+64d]``: B column *n*, lanes *j* = 0 to 3 in bits
  16j+15 to 16j.

The schedule sets *m* and *n*:

.. list-table::
   :header-rows: 1

   * - ``CTRL.SCHEDULE``
     - name
     - A row *m*
     - B column *n*
   * - 0
     - broadcast A
     - *c*
     - *d*
   * - 1
     - broadcast B
     - *d*
     - *c*
   * - 2
     - diagonal
     - *d*
     - (*d* + *c*) mod 8

Lane contents depend on the format. In BF16 an A fragment is 8 x 4 (M x K)
and a B fragment 4 x 8 (K x N); an output lane *j* of A row *m* is element
A[m][j], and of B column *n* is B[j][n]. In FP8 an A fragment is 8 x 8 and a B
fragment 8 x 8, two elements to a lane; output lane *j* of A row *m* holds
A[m][2j] in bits 7 to 0 and A[m][2j+1] in bits 15 to 8, and of B column *n*
holds B[2j][n] and B[2j+1][n] in the same way.

The stored order of a fragment, which writes must follow, is set by the layout
bits. For BF16 it gives the lane of each element, for FP8 its byte (byte *i*
is byte *i* mod 2 of lane *i* div 2):

.. list-table::
   :header-rows: 1

   * - operand, layout
     - BF16 lane
     - FP8 byte
   * - A, row-major (``A_TRANSPOSED`` = 0)
     - 4m + k
     - 8m + k
   * - A, transposed (``A_TRANSPOSED`` = 1)
     - 8k + m
     - 8k + m
   * - B, row-major (``B_TRANSPOSED`` = 0)
     - 8k + n
     - 8k + n
   * - B, transposed (``B_TRANSPOSED`` = 1)
     - 4n + k
     - 8n + k

In every cycle in which ``op_valid[t]`` is low, tile *t*'s bits of ``op_a``
and ``op_b`` are zero. A frame is never interrupted except by a core reset.
A frame uses the configuration that was in force when its command was
accepted.

Under a sustained load (commands back to back, at most one write beat per
command on average) every tile drives operands in every cycle, 1,024 bits per
cycle. With ``STAGE_DEPTH`` 3 or more, a frame held back by up to 8 cycles of
writes costs no output cycle once the staging entries are full.

AHB-Lite registers
------------------

The slave answers 32-bit (``hsize`` = 2) word accesses to the registers below
with OKAY and no wait state. Addresses are byte addresses, and ``haddr[1:0]``
must be zero. ``hprot`` and ``hburst`` are ignored, each beat of a burst being
a single transfer. IDLE and BUSY transfers get a zero-wait OKAY and have no
effect.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bits 1:0 ``SCHEDULE``, bit 2 ``A_TRANSPOSED``, bit 3
       ``B_TRANSPOSED``, bit 4 ``FP8``
   * - 0x004
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``PENDING``: a register value is not yet in force in the
       core; also 1 after a core reset until the core has reloaded its copy
   * - 0x008
     - ``ID``
     - RO
     - 0x0D0E0001
     - block identifier and version
   * - 0x100 + 4i
     - ``A_BASE[i]``
     - RW
     - 0
     - bits 7:0, A base of bank *i* (0 to 7)
   * - 0x120 + 4i
     - ``B_BASE[i]``
     - RW
     - 0
     - bits 7:0, B base of bank *i* (0 to 7)

Unused bits read as zero and are ignored on write. The two-cycle ERROR
response is given, and nothing changes, for an access to any other address, a
write to ``STATUS`` or ``ID``, and an access with ``hsize`` other than 2 or a
nonzero ``haddr[1:0]``. A write of 3 to ``CTRL.SCHEDULE`` is answered OKAY and
leaves ``SCHEDULE`` unchanged, while the other ``CTRL`` fields take the written
values; the write data comes too late in the data phase to decide an ERROR
response within the 1.0 ns budgets.

Configuration load. A write to a RW register completes on the bus at once and
sets ``STATUS.PENDING``. The core then stops accepting commands, lets every
accepted command finish its frames on all tiles, takes a copy of all RW
registers, and reopens ``cmd_ready``. A register written again while a load is
in progress keeps ``PENDING`` set and causes another load, and ``cmd_ready``
stays low until the last load is complete. ``PENDING`` clears first, a few
``core_clk`` cycles before ``cmd_ready`` reopens.
Commands accepted before a load use the old values, later ones the new. The
load completes within 200 ns of the write when the command queue is full (see
the specification, Configuration load).

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register captures 0b0001. After Test-Logic-Reset the instruction is
IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x100D0001
   * - ``MBIST_CTRL``
     - 0b1000
     - 5 bits
   * - ``MBIST_STATUS``
     - 0b1001
     - 19 bits, read only
   * - ``BYPASS``
     - 0b1111 and every unused code
     - 1 bit, captures 0

``MBIST_CTRL`` (written at Update-DR, reads back its value at Capture-DR):
bit 0 ``ENABLE``, bit 1 ``ALL``, bits 4:2 ``BANK``. ``BANK`` and ``ALL`` are
read once when a test starts; a change while ``ENABLE`` is 1 takes effect at
the next start. Test-Logic-Reset, whether reached by ``trst_n`` or by TMS,
clears ``MBIST_CTRL``.

``MBIST_STATUS`` (captured at Capture-DR): bit 0 ``GRANT``, bit 1 ``DONE``,
bits 9:2 ``TESTED[7:0]``, bits 17:10 ``FAIL[7:0]``, bit 18 ``BUSY``.

Memory BIST. Setting ``ENABLE`` asks the core for the banks. The core stops
accepting writes and commands, performs every write and command already
accepted, lets their frames reach the tiles, and then grants. With the grant,
the March B test runs on bank ``BANK``, or on all eight in turn from bank 0
when ``ALL`` is 1, one bank at a time, at ``core_clk``. ``BUSY`` is high while
a bank is under test. When the test is over, ``TESTED`` and ``FAIL`` hold one
bit per bank and ``DONE`` is 1. ``DONE`` rises only after ``TESTED`` and
``FAIL`` have been stable for 32 ``core_clk`` cycles. Clearing ``ENABLE``
stops the test, returns the banks and reopens both ports. Bank contents are
undefined after memory BIST. Setting ``ENABLE`` again starts a new test.
Results stay readable until the next start or a core reset. After a test
stopped early, ``DONE`` stays 0 and ``TESTED`` shows only the banks that were
completed; ``FAIL`` may already be set for the bank that was running.

The test is March B, the 17n-class algorithm of the reference on memory
BIST, on addresses 0 to 255 with all-zero and all-one words, in the elements
up(w0); up(r0, w1, r1, w0, r0, w1); up(r1, w0, w1); down(r1, w1, w0);
down(r0, w1, w0), 16 operations per address. A bank takes 4,096 accesses,
one a ``core_clk`` cycle, and 4,100 ``core_clk`` cycles with the last compares
(3.64 us at 889 ps).

Tile ports
----------

``odn_tile`` is the same for all eight tiles, with no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset from the top, registered again inside
   * - ``fill_a_valid``, ``fill_a_index[1:0]``, ``fill_a_data[127:0]``
     - in
     - one word of the A fragment, word number in the index
   * - ``fill_b_valid``, ``fill_b_index[1:0]``, ``fill_b_data[127:0]``
     - in
     - one word of the B fragment
   * - ``fill_credit``
     - out
     - one-cycle pulse when a staging entry starts draining
   * - ``cfg_schedule[1:0]``, ``cfg_a_transposed``, ``cfg_b_transposed``,
       ``cfg_fp8``
     - in
     - static configuration, changed only while the tile is idle
   * - ``op_a[511:0]``, ``op_b[511:0]``, ``op_valid``
     - out
     - operands, as for one tile of the top
   * - ``mon_alert``
     - out
     - monitor alert, asynchronous
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

Fill words of one fragment pair arrive in any order, each at most once, and
every word of a pair arrives before any word of the next pair. A fragment pair
is complete when all four A words and all four B words have arrived. The tile drains complete pairs in order of completion.
The tile holds ``STAGE_DEPTH`` entries and returns one credit for each entry
that starts draining; after reset the sender holds ``STAGE_DEPTH`` credits
and may send the words of one fragment pair per credit. The first word of a
pair sent on a credit may arrive at the tile no earlier than 7 cycles after
the cycle in which ``fill_credit`` is high.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum
     - effect of that reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Write buffer, command queue, frames in flight and every staging entry
       are cleared. ``op_valid`` and the operands are zero as sampled from the
       eighth rising edge of ``core_clk`` after ``core_rst_n`` falls until the
       release. Words of beats
       accepted but not yet written may or may not be written; every other
       bank word keeps its contents. A running memory BIST is stopped and its
       results cleared. It starts again as a new request if ``ENABLE`` is
       still set, and beats accepted in the first cycles after the release are
       written before the grant. AHB
       registers are unchanged; the core takes a fresh copy of them before
       ``cmd_ready`` rises.
   * - ``hreset_n``
     - 8 ``hclk`` cycles
     - AHB registers return to their reset values, and the core loads that
       state as for a configuration write, after the frames it has accepted.
       ``cmd_ready`` falls within a few ``core_clk`` cycles of the reset and
       stays low, also while ``hreset_n`` is held, until the core has loaded
       the reset values. Core traffic otherwise goes on. A transfer addressed
       to the block while it is in reset gets the ERROR response; with none
       pending, ``ahb_hreadyout`` is high. Because the release passes two
       synchronizer stages, address phases sampled on the first two rising
       edges of ``hclk`` after ``hreset_n`` rises still get the ERROR
       response.
   * - ``trst_n``
     - 10 ns
     - The TAP goes to Test-Logic-Reset, the instruction becomes IDCODE and
       ``MBIST_CTRL`` clears, which stops memory BIST and returns the banks.
       Core and AHB-Lite traffic go on.

No port accepts a transfer on an edge at which the logic behind it is in
reset. All three resets are asserted together at power-up, with the clocks
running for ``core_rst_n`` and ``hreset_n``.

Droop and thermal monitor
-------------------------

``mon_alert[t]`` follows the alert output of tile *t*'s monitor through
buffers only. It is meant for the clock generator, which stretches
``core_clk`` while it is high; the block itself does not read it.
