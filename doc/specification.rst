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
long wires of its first route (run "top routed, full sign-off run with
record"), both in the flow. The one place where an RTL change could stand in
for a flow fix is the enable of the write-beat clock gates, which a port
reaches through one gate. The clock tree alone cannot place those gates late
enough (Clock tree), and neither an RTL change nor a new budget has been
made for them.

Three faults found after the freeze led to changes in ``odn_ahb`` and
``odn_mbist``. Each breaks a rule of the interface manual, and a case of the
top testbench or the crossing proof fails on the RTL without the change.

* A write whose address phase met the acknowledge of a load left the bus
  side's ``busy`` low for one ``hclk`` period, and ``cmd_ready`` reopened
  with the old copy in force (interface manual, Configuration load).
  ``busy`` now counts an accepted write's address phase.
* At ``core_clk`` periods above 2 ns the core could copy a snapshot on the
  edge at which memory BIST returned the ports, and accept a command between
  two loads. The copy now waits until ``cfg_hold`` has been high for one
  edge, so the command port's ready registers are closed when it lands.
* The memory BIST bank choice was taken from the TAP's register without a
  synchronizer, and a start right after a core reset could take a mixture of
  two updates. The control now crosses as described in Clocks, resets and
  modes.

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
   * - A-1
     - sequencer read slot, bank enable, address and write data
     - ``odn_seq``, one edge before A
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
ordering of the interface manual for every bank word. The sequencer loads its
read slot, bank enables, addresses and write data into registers of its own
at the end of the cycle in which it starts a frame or issues a write word, and
the bank input registers (edge A) load them one edge later. The sequencer holds one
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
     - frame starts (a credit in the return register counts), and the
       sequencer's slot, enable, address and write data registers load at the
       end of the cycle
   * - D+2
     - slot 0 bank address registers load at the end of the cycle (edge A)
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

Slot *s* of a frame is the cycle at whose end edge A loads for it, one cycle
after the sequencer starts the frame. For a frame whose slot 0 is cycle F,
slot *s* (0 to 4) reaches the tile's
fill port in F+5+s and is written at the end of F+6+s. The entry is full at
the end of F+10. The drain decision is made in the cycle after an entry is
seen full, F+11, so the crossbar reads it in F+12 to F+19, and the
operands appear at the tile's outputs in F+13 to F+20. When a frame is already
draining, the decision for the next entry is made in its frame cycle 7, so
frames follow each other without a gap. A command accepted at idle on the edge
that ends cycle C joins the order queue at the end of C+1 and starts its frame
in C+2, so slot 0 is C+3 and its operands appear in C+16 to C+23, first
sampled 16 edges after acceptance.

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

With a credit returned at *D*, the earliest refill frame has its slot 0 in
D+2, and its entry is full at the end of D+12. With four entries, that entry is next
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

The three clocks are asynchronous. Single-bit crossings use ``odn_sync``.
The multi-bit configuration crosses by a four-phase request and acknowledge,
with the data held stable from request to acknowledge. The memory BIST
control (``ENABLE``, ``ALL`` and ``BANK``) passes through a five-bit
``odn_sync``, and a test starts only when the synchronized value has held for
two ``core_clk`` edges. The TAP changes ``MBIST_CTRL`` at most once in three
``tck`` cycles, so a test never starts on a mixture of two updates.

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

Tile. The outline is a 1.4:1 rectangle with its long edges horizontal. It is
sized from run "tile with scan stitched": about 4,470 um2 of placed cells
with scan flops, an estimated 420 um2 for the clock tree, hold buffers and
late repair, 40 um2 of taps and the monitor's 100 um2, together 5,030 um2.
A core of 304 rows of 2,144 sites (115.776 x 82.08 um, 9,502.9 um2) holds
that at 52.9%. With a margin of four rows (1.08 um) on every side the die is
117.936 x 84.24 um. Run "tile sign-off, full run with record" measured the
die at 9,934.9 um2 and the core at 9,502.9 um2.

The monitor's centre lies a third of the core width from the core's west
edge and at half the core height, rounded to the site and row grid. The
monitor is then moved off the row grid until its alert pin, which is one wire
wide, lies on an M4 track, because the router reaches such a pin only on a
track. It stands inside a placement blockage with a halo of four rows
(1.08 um). Its LEF blocks M1 to M6 and V1 to V6 except at its signal pin on
M4 at its edge, and its supply pins are on M7.

Operand pins lie on the north edge, alternating between M5 and M3 and
grouped by dot-product unit from west to east, with ``op_valid`` at the
middle. Scan, configuration, reset, fill and credit pins lie on the south
edge, with ``mon_alert`` beside the monitor and ``core_clk`` at the middle.
Signals are routed on M2 to M6.

Top. Two rows of four tiles face a horizontal spine, the north row in R0 and
the south row mirrored (MX), so that both spine edges face the middle. The
outline follows from the tile's and the bank's abstracts. The tile pitch is the tile width plus two row halos of 2.16 um, 122.256 um. That
is a whole number of 0.144 um track steps, so the tile pins stay on the
top's M3 and M5 tracks, and the 4.32 um channels hold no row and so no tap.
The die is three pitches and one tile wide, 484.704 um. Its height is
counted in rows of 0.27 um:

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - part
     - rows
     - height
     - sized by
   * - margin, at each die edge
     - 1
     - 0.27 um
     - rails on the die edge, which lose their vias
   * - operand strip, in each row of tiles
     - 7
     - 1.89 um
     - one BUFx2 (0.27 um wide) for each of a tile's 1,025 operand pins at
       half density over the tile width (5 rows), and the 0.54 um row halo
       next to the tiles (2 rows)
   * - tile, in each row of tiles
     - 312
     - 84.24 um
     - the tile's height
   * - spine
     - 342
     - 92.34 um
     - the bank height of 84 um (312 rows), and 15 rows above and below for
       the row buses and the repeater registers under each tile

The die is 982 rows high (2 + 14 + 624 + 342), 484.704 x 265.14 um, and run
"top routed, full sign-off run with record" measured it at 128,514 um2. The
tiles sit 2.16 um inside the north and south die edges.

Column *c* holds tile *c* in the north row, tile *c* + 4 in the south row,
and banks *c* and *c* + 4 back to back at the middle of the tile width,
centred in the spine. Bank *c* (16.72 x 84 um) has its pins to the west and
bank *c* + 4 is mirrored (MY) with its pins to the east. Each operand pin
lies on the north or south die edge straight beyond the tile pin that it
serves and on that pin's layer (M3 or M5), moved along the edge to the
nearest free track where it would touch or crowd a supply shape of the edge
rail. All other pins are on the west
edge within the spine, alternating between M4 and M6, in the order given in
the Chaconne-ODN integration notes, Pins and layers. Signals are routed on
M2 to M7, and M8 and M9 carry the supply alone.

Power grid
----------

Tile. The tile's supply pins are its M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - layer
     - width
     - pitch
     - use
   * - M7
     - 0.544 um
     - 10.8 um
     - supply pins, one VDD and VSS pair centred on the monitor's M7 supply
       pins and no other strap across the monitor
   * - M6
     - 0.288 um
     - 5.4 um
     - straps, stopped at the keep-out
   * - M5
     - 0.12 um
     - 5.4 um
     - straps, stopped at the keep-out
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along every row

Vias join M1 to M2, M2 to M5 (a stack of V2 to V4 where a strap crosses a
rail of its net), M5 to M6 and M6 to M7.

Top. The top's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - layer
     - width
     - pitch
     - use
   * - M9
     - 1.6 um
     - 8.0 um
     - supply pins, VDD and VSS 4 um apart and aligned to the bumps
   * - M8
     - 0.6 um
     - 2.0 um
     - mesh over the whole die, landing on the tiles' M7 pins
   * - M7
     - 0.544 um
     - 10.8 um
     - carries the M8 mesh down to M6
   * - M6
     - 0.288 um
     - 10.8 um
     - straps, cut back at the tiles
   * - M5
     - 0.12 um
     - 10.8 um
     - straps, cut back at the tiles, landing on the banks' M4 supply pins
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along every row

The bumps form a 40 um array centred on the die, 12 columns by 6 rows, with
VDD where column plus row is even, so the nets alternate in both directions.
With the M9 pitch every bump has two straps of its own net under it, and
sign-off is fed at three points on each of them.

The M8 pitch puts both nets over every band of rows, the 2.16 um between a
tile row and its die edge included. Where an M8 strap crosses a tile's M7
strap of the same net, the two are joined by vias, and these landings are
the points at which the tile is fed. M7 carries the mesh down to M6 because
vias straight from M8 to M5 put a V6 landing on M6 every 2 um along each M5
strap, and the spine's buses, which cross the banks on M6 alone, overflowed
there. M5 and M6 stand at twice the tile's pitch because each M5 strap takes
a stack of V2 to V4 at every rail of its net, which closes M3 under the
strap and breaks M4 at each rail.

Two additions complete the grid after it is built. The rows' outer rails
lie on the core's north and south edges under the operand strips, and each
M5 strap there is cut at the tile and trimmed one rail short of the edge.
Each such stub is carried on to the edge rail and joined to it with the via
stack used in the gaps between tiles, because the port buffers on those
rails would otherwise be fed through up to 480 um of rail. The rows also end
2.16 um short of each bank pair, and the nearest M5 strap can fall just
beyond the row end, where it meets no rail. A VDD and a VSS strap on M5
therefore run over the last micron of the rows on the outer side of each
bank pair, 16 straps in all, each joined to every rail and M6 strap of its
net that it crosses.

IR drop. The static drop on each rail must stay within 3% at 1.25 times the
sustained workload's power, everywhere, and the drops of the two levels add.
Sign-off's IR check analyses the workload's power itself, so the levels'
sign-off limits share the target out at that power, as 0.8% for the tile
and 1.6% for the top. Their sum, 2.4%, is 3% divided by 1.25, since a static drop
scales with the current. The project's own measurement (``make
tile-measure-ir``, ``make top-measure-ir``) analyses 1.25 times the
workload's power and therefore applies the same shares scaled by 1.25:

.. list-table::
   :header-rows: 1

   * - analysis
     - power
     - tile
     - top
     - both levels
   * - sign-off's IR check
     - the workload's
     - 0.8%
     - 1.6%
     -
   * - own measurement
     - 1.25 times the workload's
     - 1.0%
     - 2.0%
     - 3.0%

The own measurement takes each cell's power from sign-off's power run of
the workload on the final netlist, 3.5 mW for each bank and the tile's own
figure for each tile, at a supply of 0.7 V. The tile is fed at the top's M8
landings on its M7 pins and the top at its bumps. The tile's drop within
5 um of the keep-out is reported as well.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - figure
     - VDD
     - VSS
     - run
   * - tile at 1.25 times the power, routed tile of the clean run
     - 0.599%
     - 0.585%
     - "make signoff from a clean checkout, both levels"
   * - top at 1.25 times the power, with both additions, on a copy of the
       routed database
     - 1.466%
     - 1.332%
     - "top IR: die-edge rails joined, straps beside the banks, on a copy of
       the routed database"
   * - tile and top together, the same
     - 2.065%
     - 1.917%
     - the same
   * - top at the workload's power, sign-off's IR check on a routed build
       of the present top flow
     - 0.98%
     - 1.00%
     - "top: the build above routed, partial sign-off run (ir, clocks,
       electrical, slack)"

Clock tree
----------

Both levels build their trees in the flow's clock tree stage from BUFx12,
BUFx8 and BUFx4 (RVT). Clock wires are estimated with the resistance and
capacitance of M5 in place of the platform's default for clock wires, which
is three times as resistive (51 ohm/um), because the trees are routed on the
upper layers. Every input and output delay counts from the mean arrival of
its clock at the level's registers, with clock gates and macros not counted,
so the tree's insertion delay is part of the reference and not of the
budget. The constraints are therefore read again once the tree is built, and
timing is repaired against them.

Tile. ``core_clk`` enters at the middle of the spine edge and reaches the
tile's flops directly or through the 32 clock gates of the staging words.
No run record gives the tile's insertion delay or skew. The measurement of
the clean run's routed tile is listed in the README, Targets and results.
The tile of commit 264b63a was routed and passed sign-off, whose clocks
check met the clock slew and port register limits (runs/tile_closure.rst);
the own measurement of its insertion delay and skew was not run on it.

Top. The tree of ``core_clk`` feeds the top's registers, its clock gates and
the eight tiles' ``core_clk`` pins. ``hclk`` and ``tck`` have trees of their
own. Six steps around the tree builder shape it:

#. The banks' clock pins are taken off the net before the tree is built.
   The tree builder would put them on the macro tree with the tiles and
   balance them to the tiles' insertion delay, well ahead of the bank
   registers.
#. After the tree is built, a leaf whose registers fall into two groups
   more than 15 um apart gets a second buffer of the same cell, on the same
   input, for one group. The tree builder clusters a gated clock's
   registers without regard to the banks, and such a leaf's wire ran around
   a bank pair (run "top: leaf clock buffers split at the banks").
#. Every leaf buffer that drives only registers
   and clock gates and lies more than 10 um from the centre of its sinks is
   moved to that centre. The tree builder puts each leaf buffer on its
   branch point, and where that falls inside a bank the buffer is legalised
   to the bank's edge, up to 45 um from its registers.
#. ``wr_valid``'s input buffer is moved to its pin and each write beat
   gate's enable driver beside its gate, which the tree builder puts at the
   centre of the gate's registers; ``wr_valid`` reaches the enables in one
   gate, and the other inputs of the enable come from registers.
#. Each clock gate's registers are balanced against the ungated registers
   (flow/odn_top/balance.tcl). The tree builder balances a gate's registers
   among themselves, within 2 ps, but not against the rest of the tree: in
   the routed top of commit 264b63a the gated groups' mean arrivals at SS
   ran from 611 to 794 ps while the ungated registers sat at about 755 ps.
   A group more than half a buffer early gets a delay buffer ahead of its
   gate's clock pin, one a round for up to eight rounds, and a group more
   than half a buffer late loses one it has. This runs on placement
   parasitics after the tree and again on the global route's parasitics
   before the repair there. Delaying the write beat gates' clock pins with
   their registers gives their enables the time that they missed.
#. Before that balancing on the global route's parasitics, the tree
   builder's own delay buffers (``delaybuf_*``) are taken out ahead of
   gated branches that are late (flow/odn_top/grt_balance.tcl): one a
   round, where every register behind the buffer sits in a gated group
   more than half a step (15 ps) late, and no ungated register and no tile
   is behind it; a bank behind it moves with the gate that shares its
   clock net. In build e12 the five buffers ahead of ``u_fill.g_repeat[0]``
   (A and B) and ``g_repeat[1]`` (A) left them 84 to 94 ps late at global
   routing, and the last flop of scan chain 38, in ``g_repeat[0]``'s B
   group, 69.0 ps from the port registers' mean at SS in sign-off (limit
   44.45 ps). In build e13 five such buffers were taken out, and
   ``g_repeat[0]``'s B group went from 913.6 to 831.0 ps against the
   ungated registers' 829.4 ps on the global route's parasitics; five
   groups stay 18 to 88 ps late there (``u_fill.g_read[1]`` the latest),
   each behind a buffer that also feeds a group less late than 15 ps
   (runs/top_after_release.rst).
#. Each bank's clock pin is then fed by a BUFx12 of its own, placed at the
   bank's write-data clock gate and driven from that gate's clock input
   (behind the gate's delay buffers, which it follows when they change), so
   that the bank is clocked just ahead of its data registers and its 128
   data inputs need little hold repair.

Global routing keeps the clock nets on M4 to M7, because on M2 and M3 a
leaf wire has twice the resistance that the tree was built for.

The tree is routed with the rest of the design, and hold misses that only
the detailed routes show are repaired by the ECO stage on the routed
database (flow/odn_top/eco.tcl): hold, slew and setup on the database's
own extraction (slew again after hold, since a hold buffer loads the net
that it is put on), then every net routed again along the incremental
global route's guides, which keep the earlier global routes of the unchanged
nets (on build e6 hold then moved by up to 28 ps from the repair's figure,
run "top build e6 after the ECO stage").

The new routes leave pins over the slew limit that no repair saw, because
the ECO stage times the nets that it changes on placement estimates. A
second stage (flow/odn_top/eco_slew.tcl) therefore extracts the ECO's
routes, repairs slew on them, and routes every net again only if a cell
changed. It runs twice, the second time on the first one's routes and
with a hold margin of 5 ps, because each full route moves the worst hold
path by a few ps (bank 1's read data into ``u_fill.g_read[1]``: +2.1 ps
after the first run, -0.5 ps after a second one without a margin).
Routing again only the changed cells' nets was tried and does not serve
with this router (runs/top_after_release.rst).

Both stages end their repair with two steps for the tile views' bounds
(flow/odn_top/eco_steps.tcl). Each tile input whose slew is over 85% of
the views' ``max_transition`` (150 ps; integration notes, Hand-off views) gets a
BUFx4f at its pin, because repair_design judges a net by its driver's
limit and leaves a load pin's tighter limit unmet. Then setup is repaired
at a 10 ps margin with the scan links set false for setup in that session
alone, because repair_timing otherwise spends its moves on the scan links,
which miss the port budget of func and mbist (signoff/pending), and leaves
paths just under zero; flat timing reads the paths into the tiles' reset
pins 4 to 8 ps worse than the views do. Hold on the links stays timed.
In the slew stages this setup repair may also size a scan flop or change
its threshold, which the flow's dont-use list otherwise forbids: the
launch of the tiles' ``core_rst_n`` is one SDFHx1 on a late leaf, and no
other move reached it (runs/top_after_release.rst, Build e17).

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - figure, ``core_clk``, func
     - value
     - run
   * - mean arrival at the top's registers, after global routing
     - 749.9 ps
     - "top: flow of commit 5df6ebd with repair after global routing in
       its own session, clean run's tile views"
   * - arrival at the tiles' clock pins, the same
     - 382.0 to 434.4 ps
     - the same
   * - largest distance of a port register from the mean arrival, routed,
       SS
     - 103.3 ps (5 of 598 over 44.45 ps)
     - "top: the build above routed, partial sign-off run (ir, clocks,
       electrical, slack)"

The two builds above had the tree flow before the balancing and the tile
views of the clean run. The routed build of the present tree flow on the
views of the tile that passes sign-off (build e6 in runs/top_closure.rst)
gives, in sign-off at SS: mean arrival of core_clk at the top's registers
705.4 ps, clock skew 132.8 ps, port register skew 27.4 ps; the mean
arrivals of the gated groups lie between 715.6 and 793.8 ps in the same
build, read with the flow's final SPEF (6_final.spef) and func.sdc.

Before the balancing and the move of the enable drivers, the clock pins of
the write-beat clock gates arrived about 290 ps ahead of the registers'
mean arrival, because their gated branches are four levels deep (268
registers behind each gate), and their enables, which ``wr_valid``
reaches through one gate after its 445 ps budget, missed setup by 85.7 ps
at SS in sign-off (routed top of commit 264b63a). With both steps the
enables meet setup in sign-off, and every port register arrives within
27.4 ps of the port registers' mean at SS, against 44.45 ps (build e6 in
runs/top_closure.rst).

Scan
----

Scan uses mux-D flops. After the floorplan every DFFHQNx flop of the tile,
and every ``core_clk`` and ``hclk`` flop of the top, is replaced by its scan
twin of the same drive (SDFHx1 for DFFHQNx1), with SE on ``scan_en``. The
chains are stitched by location after global placement. Each flop's QN drives
the next flop's SI, so every flop inverts the shifted data, and a chain
inverts it overall when it holds an odd number of flops. No lock-up latch is
used, since every chain stays within one clock and its rising edge. A BUFx2
is placed at each scan port of a level's own chains and at ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 11 14 45

   * - level
     - ports
     - clock
     - flops per chain
     - order
   * - odn_tile
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - 1,415 to 1,416
     - The flops are split into four equal bands from south to north, one
       a chain. Each chain crosses its band from west to east in columns
       5.4 um wide, up one column and down the next, from ``scan_in`` at
       the west end of the spine edge to ``scan_out`` at its east end.
   * - odn_top
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - ``core_clk``
     - 981
     - The clock's flops are split into equal bands from south to north,
       one a chain. Each chain runs east along the lower half of its band
       and back west along the upper half to its ports on the west edge.
   * - odn_top
     - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 284
     - as above

The flop counts are those of runs "tile with scan stitched" and "top
routed, full sign-off run with record". The tile's chains pass through the
top unchanged, from ``scan_in[4t+b]`` to tile *t*'s ``scan_in[b]`` and from
its ``scan_out[b]`` to ``scan_out[4t+b]``, so the top has 40 chains. The
top's stitching stops with an error on a chain over 1,500 flops. A
synchronizer's first stage that would end a chain is moved one place up
it, so that no chain ends on one. The TAP and its ``tck`` flops, the banks
and the monitors are not scanned. Each level's flow writes the order of its
chains (chain, position and instance) beside its netlist.
