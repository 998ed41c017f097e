Chaconne-ODN specification
==========================

Chaconne-ODN is the operand distribution network of one tensor core. It keeps
A and B fragments in eight register banks of 256 x 128 bits, reads them on a
fixed schedule and stages them in eight tiles. Each tile feeds eight
dot-product units with one A row and one B column per unit and cycle, 1,024
operand bits per cycle, and takes a new fragment pair every 8 cycles. The
block is built in ASAP7 for a core clock of 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. Ports, registers and what is seen at them are given in the
Chaconne-ODN interface manual; this manual gives the structure, the pipeline
and the derivation of sizes and margins.

RTL freeze
----------

The RTL is frozen at commit a62e504 ("Register the write and command ports,
stitch and check the top's scan, and add the top's back-end stages"). From
then on an RTL change needs a reason from a report, a review or a failing
test. The runs of the first full pass found no fault that needs an RTL
change: the tile's open items are repair in the flow, and the top's worst
paths after its clock tree are the early clock pins of clock gates and the
long wires of its first route (runs/top_route.rst), both in the flow. The
one place where an RTL change could stand in for a flow fix is the enable of
the write-beat clock gates, which a port reaches through one gate; if the
clock tree cannot place those gates late enough, a report will give the
reason to change it.

Levels and units
----------------

Two levels are hardened: the tile ``odn_tile``, placed eight times, and the
top ``odn_top``. The tile is instantiated without parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - level
     - unit
     - function
   * - odn_tile
     - ``odn_tile_fill``
     - fill-port registers and word steering into the filling entry
   * -
     - ``odn_stage``
     - ``STAGE_DEPTH`` entries of one A and one B fragment, entry states
   * -
     - ``odn_xbar``
     - transpose and broadcast crossbar, 1,024 registered operand outputs
   * -
     - ``odn_tile_ctrl``
     - frame counter, drain decision, one-hot selects, credit return
   * -
     - ``odn_monitor``
     - droop and thermal monitor, 10 x 10 um black box
   * - odn_top
     - ``odn_wrport``
     - write port and two-beat write buffer
   * -
     - ``odn_cmdq``
     - four-entry command queue
   * -
     - ``odn_seq``
     - read sequencer: order of writes and commands, frame slots, credits,
       configuration and memory BIST handover
   * -
     - ``odn_bank`` (x8)
     - ``fakeram_256x128`` with its input registers and memory BIST input mux
   * -
     - ``odn_fill``
     - bank read registers, A row buses, B buses, repeater registers
   * -
     - ``odn_ahb``
     - AHB-Lite slave, configuration registers, crossing to ``core_clk``
   * -
     - ``odn_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST registers
   * -
     - ``odn_mbist``
     - March B controller, one bank at a time
   * - both
     - ``odn_sync``, ``odn_reset_sync``, ``odn_clock_gate``
     - two-flop synchronizer, reset synchronizer, ICG clock gate

``STAGE_DEPTH`` is 4 (allowed 2 to 4). Two entries leave no margin in the
credit loop (Tile cycle table). The tile flow's first synthesis (``make
tile-synth``, slow-corner library, before scan and clock tree) gave 25,379
cells with three entries and 28,324 with four. Four is the nearer to the
planned 27,000 cells and gives the larger margin, so the tile has four.

Data flow
---------

A frame is one command: every tile drains one A and one B fragment for 8
cycles. The two tile rows each receive one A fragment, broadcast to the
row's four tiles, and every tile receives its own B fragment, 5,120 bits or
40 bank reads a frame. At one frame every 8 cycles the banks deliver 640 of
the 1,024 bits per cycle that they could.

Bank slots. A frame occupies five consecutive read slots, 0 to 4, in which
every bank reads one word. Bank *t* reads its A word in slot *t* mod 4 and its
B words 0 to 3, in order, in the other four slots. The last word of every
tile is therefore read in slot 4, for tiles 3 and 7 as for the others.

.. list-table::
   :header-rows: 1

   * - bank
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - slot 4
   * - 0, 4
     - A0
     - B0
     - B1
     - B2
     - B3
   * - 1, 5
     - B0
     - A1
     - B1
     - B2
     - B3
   * - 2, 6
     - B0
     - B1
     - A2
     - B2
     - B3
   * - 3, 7
     - B0
     - B1
     - B2
     - A3
     - B3

A cycle that is not a read slot is free: the sequencer spends it on a write
word or starts the next frame. A new frame may start in the cycle after slot
4 of the previous one, so frames can follow each other every 5 cycles while
the tiles hold credits. That lets the fill side run ahead of the drain side
until the staging entries are full, and a frame that is held behind writes
then costs no output cycle.

Read pipeline. Stages are named by the rising edge at which they load,
counted from the edge at which a bank's address register loads (A).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register
     - place
   * - A
     - bank address, enable and write data
     - ``odn_bank``, beside the SRAM pins
   * - E0
     - SRAM samples its address
     - SRAM
   * - E1
     - bank read register
     - ``odn_fill``, beside the bank
   * - E2
     - A row bus register (one per row), B bus register (one per tile)
     - ``odn_fill``, spine
   * - E3
     - repeater registers, one A and one B word per tile
     - ``odn_fill``, under each tile's spine edge
   * - E4
     - tile fill-port register
     - ``odn_tile_fill``, at the tile's spine edge
   * - E5
     - staging entry word
     - ``odn_stage``

From address to staging write the latency is 6 edges (E0 to E5 are 5 after
the address register); the budget from E0 is at most 7, so two repeater
stages could be added without changing the credit rule.

Write port and command queue
----------------------------

``odn_wrport`` holds two beats. ``odn_cmdq`` holds four commands. Each
accepted item is also entered in an order queue of six entries, one bit each
(write or command), so that the sequencer serves writes and commands in
acceptance order. A write and a command accepted on the same edge are entered
write first.

The write and command inputs arrive 445 ps into the 889 ps cycle, so each
of them reaches a register through at most two gates. A beat or command is
stored at the edge that accepts it, in a beat register or queue entry with a
clock gate of its own whose enable is valid and ready. The acceptance is
registered as well (``accepted``), and the count, the write pointer and the
order queue take the item one edge later. Every decision that needs the
number of items held (ready, the configuration idle flag, the memory BIST
grant) counts the registered item too.

A beat that finds the order queue empty is served from ``accepted`` in the
same cycle, so writes issue as early as if the port fed the order queue
directly. Commands need no such bypass. The addresses of the head command
are registered from its entry, so they are ready one edge after the entry is
written, which is the edge at which the command enters the order queue. The
register stage therefore adds no cycle between acceptance and the first bank
access of a write or a frame.

``wr_ready`` and ``cmd_ready`` are each selected by ``accepted`` from two
registers, the value for the next cycle with an item accepted at the edge and
the value without one. Both are computed from the buffer state alone, which
keeps the late handshake out of that logic, and the select adds one
multiplexer ahead of the 445 ps output delay. The two registers are cleared by
the reset stage that runs one edge ahead of the data path reset, so that no
transfer completes on an edge at which the buffer behind the port is in reset.

Sequencer
---------

``odn_seq`` serves the head of the order queue:

* a write beat at the head is performed one word a free cycle (a beat with
  both enables set takes two cycles, one with one enable one cycle, one with
  none is dropped in one cycle);
* a command at the head starts a frame in a free cycle when every tile holds
  a credit; the credit of every tile is then taken.

A write behind a command waits until that command's frame has issued slot 4,
and a command behind a write waits until that write is done, which gives the
ordering of the interface manual for every bank word. The sequencer holds one
credit counter per tile, set to ``STAGE_DEPTH`` by reset and incremented by
the tile's registered ``fill_credit``.

Addresses of a frame are computed ahead of its start: each bank keeps the
sum of its base (the core copy of the bank bases) and the head command's
index in a register that loads at every edge from the command queue's head
entry, so the sums are ready one edge after a command is written there and a
frame start needs no adder. The frame's bank address
registers load from these sums and hold them for the frame.

Credit loop
-----------

A tile raises ``fill_credit`` in the first cycle *D* in which the crossbar
reads an entry. The shortest path to the refill is:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - D
     - ``fill_credit`` high at the tile port
   * - D
     - top credit register loads at the end of the cycle
   * - D+1
     - credit counter increments at the end of the cycle
   * - D+2
     - frame starts, slot 0 address registers load (edge A)
   * - D+3 .. D+6
     - E0, E1, E2, E3 at the ends of these cycles
   * - D+7
     - first word at the tile's fill port, E4 at the end
   * - D+8
     - first word written into the entry (E5)

The entry's last crossbar read is in D+7, so the refill write at the end of
D+8 is one cycle clear of it. The tile testbench asserts at the tile's ports,
from ``fill_credit`` and ``op_valid``, that no fill word reaches an entry that
is still draining. The check is not an assertion inside ``odn_stage``, because
such an assertion fires on the random start state of a simulation before the
reset has acted.

Tile cycle table
----------------

For a frame whose slot 0 is cycle F, slot *s* (0 to 4) reaches the tile's
fill port in F+5+s and is written at the end of F+6+s. The entry is full at
the end of F+10. The drain decision is made in the cycle after an entry is
seen full, F+11, so the crossbar reads it in F+12 to F+19, and the
operands appear at the tile's outputs in F+13 to F+20. When a frame is already
draining, the decision for the next entry is made in its frame cycle 7, so
frames follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - tile
     - A words at fill port
     - B words at fill port
     - last word
     - full
   * - 0, 4
     - F+5 .. F+8
     - F+6 .. F+9
     - F+9
     - end of F+10
   * - 1, 5
     - F+5 .. F+8
     - F+5, F+7, F+8, F+9
     - F+9
     - end of F+10
   * - 2, 6
     - F+5 .. F+8
     - F+5, F+6, F+8, F+9
     - F+9
     - end of F+10
   * - 3, 7
     - F+5 .. F+8
     - F+5, F+6, F+7, F+9
     - F+9
     - end of F+10

With a credit returned at *D*, the earliest refill frame starts at D+2 and
its entry is full at the end of D+12. With four entries, that entry is next
needed for the drain decision in D+31, 18 cycles of margin; with three, in
D+23, 10 cycles, which still covers two extra repeater stages and a frame held
behind up to 8 cycles of writes. With two entries it is needed in D+15, 2
cycles of margin, which the spare repeaters alone use up.

Tile
----

Fill. ``odn_tile_fill`` registers the A and B fill ports (E4) and steers each
word into the filling entry. Each entry word has its own clock gate, enabled
for one cycle when that word is written.

Staging. An entry is empty, filling, full or draining, held in registers.
The fill side writes into the entry that its pointer names and marks it full
when all eight words have arrived, then moves on to the next entry. The drain
side takes the oldest full entry at a frame boundary, and in the same cycle
the fill side may take an entry freed earlier. No handshake signal depends
combinationally on the other side's; each side reads only the other's state
registers.

Crossbar. In every cycle the crossbar reads the whole draining entry and
drives 8 units x (64 A bits + 64 B bits) into output registers, so a staged
lane can fan out to eight outputs in one cycle. The layout and format bits
select, for every output byte, one of three source patterns: row-major lanes,
transposed lanes, or transposed FP8 bytes, which are moved byte by byte
because the stored order is not K-major (A transposed, B row-major). The
frame counter's selects are decoded one cycle ahead into one-hot registers.
When no entry is draining, every select is zero and so are the outputs.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.889 ns in func and mbist, 10 ns in shift
     - everything but AHB-Lite and TAP
   * - ``hclk``
     - 2.0 ns in func and mbist, 10 ns in shift
     - AHB-Lite registers and the source side of the configuration crossing
   * - ``tck``
     - 20 ns
     - TAP controller and its registers

The three clocks are asynchronous. Single-bit crossings use ``odn_sync``;
multi-bit configuration and memory BIST control cross by a four-phase
request and acknowledge, with the data held stable from request to
acknowledge.

Core and AHB-Lite resets are synchronized in their own domain by
``odn_reset_sync`` for assertion and release, and reset the other flops
synchronously, because ASAP7 scan flops have no asynchronous reset. Each ready
output is cleared by a reset stage one edge ahead of the data path's reset.
The tiles take a registered copy of the synchronized core reset and register
it once more. ``trst_n`` clears the TAP state, instruction register and
``MBIST_CTRL`` asynchronously; those flops are not scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - func
     - ``scan_en`` = 0, ``scan_mode`` = 0, memory BIST select = 0
     - functional periods
   * - shift
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - ``core_clk`` and ``hclk`` 10 ns, ``tck`` 20 ns
   * - mbist
     - ``scan_en`` = 0, ``scan_mode`` = 0, memory BIST select = 1
     - functional periods

The tile has the modes func and shift. In ``scan_mode`` the reset
synchronizers pass the reset ports straight through and every clock gate is
open.

Configuration load
------------------

A write to a RW register sets ``PENDING`` in the ``hclk`` domain. The
request crosses to ``core_clk`` through ``odn_sync``; the core then holds
``cmd_ready`` low, lets ``odn_seq`` finish every accepted command, and loads
its copy when ``odn_seq`` reports idle: command queue empty (a command in
``accepted`` counts as queued), no frame in progress, every credit counter
back at ``STAGE_DEPTH`` and 12 cycles since the last credit, which covers a
tile's 8 drain cycles and its output register. The acknowledge crosses back and clears ``PENDING``.

The bound of 200 ns in the interface manual is derived for a full command
queue behind full staging entries. The four queued commands each wait for a
credit, one every 8 cycles (32 cycles); all eight frames then drain at one
frame per 8 cycles (64 cycles); the idle wait adds 12 and the write buffer's
two beats 4, 112 core cycles or 100 ns. The two crossings add at most 3
``hclk`` and 3 ``core_clk`` cycles each way, 17 ns. The sum, 117 ns, is
rounded up to 200 ns to cover a frame held behind writes.

Reset lengths
-------------

``core_rst_n`` reaches the top's ready registers after the two synchronizer
stages, the data path one edge later, the tiles' port register one edge
after that and the tiles' own logic one more. The longest item that a core
reset must clear is a credit that a tile sends in its last cycle before its
reset arrives: it is 2 edges behind the top's data path reset and takes 2
more edges to reach the top's credit counter, so the top must still be in
reset 4 edges after its own reset arrived. With the 2 synchronizer edges and
one edge of uncertainty in sampling an asynchronous pulse, 7 cycles are
needed; the minimum is set at 16 ``core_clk`` cycles.

``hreset_n`` passes two synchronizer stages, the ready stage and the register
reset. A reset of 4 ``hclk`` cycles clears the request, the pending flag and
every register; the minimum is set at 8.

``trst_n`` clears the TAP asynchronously. Its minimum of 10 ns is half a
``tck`` period, far above the flops' pulse-width limit, and its release is
timed against ``tck`` as recovery and removal, 1 to 5 ns after a falling
edge.

Tile port budgets
-----------------

The tile's port budgets are derived from the top's. Operand outputs get
400 ps of output delay: the top's 355 ps plus up to 45 ps of top clock skew
and the short wire from the tile pin to the top port through the operand
strip. Fill inputs and the reset copy get 500 ps of input delay: the E3
repeater register's clock-to-output, its wire under the tile's spine edge and
the channel. ``fill_credit`` gets 500 ps of output delay, for the route along
the spine to the credit register in ``odn_seq``. The static configuration
inputs get 600 ps, since the core copy sits at the west end of the spine and
the tile registers them before use. Scan ports get 4 ns in shift and 40% of
the period otherwise, as at the top.

Floorplan
---------

Tile. The outline is a 1.4:1 rectangle, long edges horizontal. It is sized
from the tile trial run: 4,080 um2 of placed cells, 410 um2 more when the
flops become scan flops, an estimated 160 um2 for the clock tree, hold
buffers and late repair, and the monitor's 100 um2, together 4,750 um2. At
52% that needs 9,133 um2 of core, 113.508 x 80.46 um, in a die of 115.668 x
82.62 um. Operand pins lie on the north edge on M5 and M3, grouped by
dot-product unit from west to east; fill, credit, configuration, clock,
reset, monitor and scan pins on the south edge. The monitor sits with its
centre a third of the core width from the west edge and half the height,
inside a placement blockage with a 1.08 um halo; its LEF blocks M1 to M6 and
V1 to V6 except at its signal pin on M4 at its edge, and its supply pins are
on M7. The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um pitch that
stop at the keep-out, and M7 straps at 10.8 um pitch, which are the tile's
supply pins.

Top. Two rows of four tiles face a horizontal spine, the south row mirrored
(MX) so that both spine edges face the middle. The tile pitch is 120.096 um,
a tile width plus a 4.43 um channel, so the die is 475.956 um wide. From the
south: one row of margin, an operand strip of 1.89 um, a tile, the
92.34 um spine, a tile, the strip and the margin, 261.9 um in all. The
strips hold the buffers that drive the 8,200 operand ports, so the tiles sit
2.2 um inside the north and south die edges. The spine is the bank height,
84 um, plus 15 rows above and below for the read and repeater registers and
hold buffers. Column *c* holds banks *c* and *c* + 4 back to back under tiles
*c* and *c* + 4, bank *c* with its pins to the west and bank *c* + 4 mirrored with
its pins to the east. Every pin other than the operands is on the west edge
within the spine. M8 and M9 carry power only, meshed over the die and fed
from bumps at 40 um pitch; the tiles join it from their M7 straps and the
banks from M5.

Scan
----

Scan uses mux-D flops (SDFHx1 in place of DFFHQNx1), stitched by location
after placement. Each tile has four chains, straight to the top's scan ports
``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]``; the top's own ``core_clk``
flops form seven chains and its ``hclk`` flops one, each at most 1,500 flops.
The TAP and its flops are not scanned. No chain ends on a synchronizer's
first stage. The stitching is not built yet.
