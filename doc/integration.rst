Chaconne-ODN integration
========================

Chaconne-ODN is the operand distribution network of one tensor core. Eight
register banks of 256 x 128 bits (``fakeram_256x128``) hold A and B
fragments, written through a 256-bit valid/ready port. A read sequencer
serves writes and commands in acceptance order and fills eight tiles, and
each tile drives eight dot-product units with 1,024 operand bits per cycle.
Layout, format and bank bases are set over AHB-Lite, and memory BIST is run
through an IEEE 1149.1 TAP. The block is built in ASAP7 for a core clock of
1.125 GHz (889 ps) at SS, 0.63 V, 100 C. Two levels are hardened: the tile
``odn_tile``, placed eight times, and the top ``odn_top``, which contains the
tiles, the banks and the shared logic. The chip takes ``odn_top`` as a hard
macro. The tile's views are delivered with it, because the top's netlists
and parasitics refer to the tile as a cell. Ports and registers
are defined in the Chaconne-ODN interface manual, and the structure and the
derivation of sizes and budgets in the Chaconne-ODN specification.

Clocks
------

The block has three clocks, all entering on the west edge of the top. The
tile has ``core_clk`` alone.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - mbist
     - shift
     - domain
   * - ``core_clk``
     - 889 ps
     - 889 ps
     - 10 ns
     - everything but AHB-Lite and the TAP, the tiles included
   * - ``hclk``
     - 2.0 ns
     - 2.0 ns
     - 10 ns
     - AHB-Lite registers and the source side of the configuration crossing
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - TAP controller and its registers

All clocks are timed with 30 ps of setup and 8 ps of hold uncertainty and
with 5% on-chip variation on cell and net delays. The three clocks are
asynchronous to each other. The crossings are listed below. The constraints
bound each crossing path by one period of its destination clock, with no
hold check.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - signal
     - into
     - scheme
   * - ``core_rst_n``
     - ``core_clk``
     - two-stage reset synchronizer for assertion and release
   * - ``hreset_n``
     - ``hclk``
     - two-stage reset synchronizer for assertion and release
   * - configuration request and busy flag
     - ``core_clk``
     - two-flop synchronizer, four-phase request and acknowledge
   * - acknowledge and load-needed flag
     - ``hclk``
     - two-flop synchronizer, closing the handshake
   * - configuration snapshot
     - ``core_clk``
     - held stable from request to acknowledge and copied on the
       synchronized request
   * - memory BIST enable and bank choice
     - ``core_clk``
     - two-flop synchronizer on each bit; a test starts only when the
       synchronized value has held for two edges
   * - memory BIST status and grant
     - ``tck``
     - two-flop synchronizer on each bit, with the result bits stable for
       32 ``core_clk`` cycles before ``DONE`` rises
   * - ``trst_n``
     - ``tck``
     - asynchronous clear of the TAP, with its release timed as recovery and
       removal

Clock insertion delay and skew of each level, as release 1.0 measured them,
are given in the README, Targets and results.

Resets
------

``core_rst_n`` and ``hreset_n`` are synchronized in their domains for
assertion as well as release, because the ASAP7 scan flops have no
asynchronous reset. ``core_clk`` and ``hclk`` must therefore run while their
resets are asserted. ``trst_n`` clears the TAP asynchronously and acts with ``tck``
stopped. All three resets are asserted together at power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - timing at the port
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - asynchronous, bounded by one ``core_clk`` period to its synchronizer
   * - ``hreset_n``
     - 8 ``hclk`` cycles
     - asynchronous, bounded by one ``hclk`` period to its synchronizer
   * - ``trst_n``
     - 10 ns
     - release 1 to 5 ns after a falling edge of ``tck``

The lengths are derived in the Chaconne-ODN specification, Reset lengths,
and the effect of each reset alone is given in the Chaconne-ODN interface
manual, Resets. No port accepts a transfer on an edge at which the logic
behind it is in reset.

``core_clk`` must give at least one edge in every two ``hclk`` periods
(a period of at most 4 ns, stretching included) whenever ``hreset_n`` can
be asserted. A bus reset in the middle of a configuration load withdraws
the request, and a core that is slower than that can acknowledge the
withdrawn request after the reset, which the bus side takes as the answer
to its next request; the core copy then keeps the old configuration with
``cfg_hold`` low. The proofs in the Chaconne-ODN verification notes,
Configuration copy, hold the copy correct at up to 4 ns and fail with one more quiet
``hclk`` period or a stopped ``core_clk``. In ``scan_mode`` the reset synchronizers are bypassed
and the reset ports act directly.

Inside the top each tile takes a registered copy of the synchronized core
reset at its ``core_rst_n`` port. That port is a synchronous input of the
tile and is timed like the fill ports.

Port budgets
------------

Input and output delays are counted from the mean arrival of their clock at
the level's registers, so the clock's insertion delay inside the block is
part of the reference and not of the budget. The constraints find that
reference with the SDC helper of the installed sign-off command, which they
source. All inputs are driven by ``BUFx4_ASAP7_75t_R``. Outputs drive 10 fF,
except the operand outputs, which drive 4 fF. The Liberty views are written
without these driving cells (Hand-off views).

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
     - modes
   * - ``op_a``, ``op_b``, ``op_valid``
     - ``core_clk``
     -
     - 0, 355 ps
     - func, mbist, shift
   * - ``wr_valid``, ``wr_addr``, ``wr_word_en``, ``wr_data``,
       ``cmd_valid``, ``cmd_a_index``, ``cmd_b_index``
     - ``core_clk``
     - 0, 445 ps
     -
     - func, mbist, shift
   * - ``wr_ready``, ``cmd_ready``
     - ``core_clk``
     -
     - 0, 445 ps
     - func, mbist, shift
   * - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 0, 1.0 ns
     - 0, 1.0 ns
     - func, mbist, shift
   * - ``tap_tms``, ``tap_tdi``
     - ``tck``, rising
     - 0, 10 ns
     -
     - func, mbist, shift
   * - ``tap_tdo``
     - ``tck``, falling
     -
     - 0, 10 ns
     - func, mbist, shift
   * - ``trst_n``
     - ``tck``, falling
     - 1 ns, 5 ns
     -
     - func, mbist, shift
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 0, 40% of the period
     - 0, 40% of the period
     - func, mbist (shift: 4 ns)
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 0, 40% of the period
     - 0, 40% of the period
     - func, mbist (shift: 4 ns)
   * - ``core_rst_n``
     - none
     - one ``core_clk`` period, no hold check
     -
     - func, mbist, shift
   * - ``hreset_n``
     - none
     - one ``hclk`` period, no hold check
     -
     - func, mbist, shift
   * - ``mon_alert``
     - none
     -
     - one ``core_clk`` period from the tile pin
     - func, mbist, shift

``scan_en`` and ``scan_mode`` are held constant by case analysis in every
mode (0 in func and mbist, 1 in shift), so no mode times a change of either.

Tile
~~~~

The tile's budgets are derived from the top's in the Chaconne-ODN
specification, Tile port budgets. They matter to integration only when the
tile is placed by a top other than ``odn_top``.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - ports
     - input delay (min, max)
     - output delay (min, max)
     - modes
   * - ``op_a``, ``op_b``, ``op_valid``
     -
     - 0, 400 ps
     - func, shift
   * - ``fill_a_*``, ``fill_b_*``, ``core_rst_n``
     - 0, 500 ps
     -
     - func, shift
   * - ``fill_credit``
     -
     - 0, 500 ps
     - func, shift
   * - ``cfg_*``
     - 0, 600 ps
     -
     - func, shift
   * - ``scan_in``, ``scan_out``
     - 0, 40% of the period
     - 0, 40% of the period
     - func (shift: 4 ns)
   * - ``mon_alert``
     -
     - 200 ps from the monitor's pin
     - func, shift

All tile budgets refer to ``core_clk``, except that of ``mon_alert``, which
is a bound on the path from the monitor and refers to no clock.

Pins and layers
---------------

Tile
~~~~

The tile is a rectangle with horizontal long edges, 117.936 x 84.24 um (run
"tile routed" in the runs table). Signals are routed on M2 to M6. The pins
alternate between M5 and M3 and are evenly spread along their edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins, from west to east
   * - north (outer)
     - ``op_a`` and ``op_b`` grouped by dot-product unit, unit 0 at the
       west, with ``op_valid`` at the middle
   * - south (spine)
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``core_rst_n``, ``cfg_*``,
       ``fill_a_*``, ``fill_b_*``, ``fill_credit``, ``scan_out``, with
       ``mon_alert`` beside the monitor and ``core_clk`` at the middle

The monitor's keep-out lies with its centre a third of the core width from
the west edge and at half the height. It holds no cells, and nothing is
routed in it or has a via in it below M7. Its placement blockage has a halo
of four rows (1.08 um).

Top
~~~

The tiles stand in two rows of four around a horizontal spine, the north
row in R0 and the south row mirrored (MX), so that both spine edges face
the middle. The channel between neighbouring tiles is two row halos of
2.16 um, rounded up to the 0.144 um track step. Column *c* holds tile *c* in
the north row and tile *c* + 4 in the south row, and banks *c* and *c* + 4
back to back in the spine between them. The die area is 128,514.4 um2 (run
"release 1.0"). Signals are routed on M2 to
M7, and M8 and M9 carry the supply alone.

The operand pins are on the north and south die edges. Each lies straight
beyond the tile pin that it serves, on that pin's layer (M3 or M5), so the
8,200 operand pins follow the order of the tiles' operand pins. A pin that
would touch, or stand closer than its layer's spacing to, a supply strap
or via on the edge rail moves along the edge to the nearest free track of
its layer (110 pins in build e12, runs/top_after_release.rst). In build
e12 the operand pins, taken along each edge, follow the order of the tile
pins that they serve but for 4 of the 8,200, counted by a short script on
its final database; which moves caused those 4 was not read. All other
pins are on the west edge within the spine, evenly spaced and
alternating between M4 and M6, in this order from south to north:

#. bits 16 to 31 of ``scan_in`` and ``scan_out`` and bits 4 to 7 of
   ``mon_alert``, for the south row
#. the AHB-Lite port
#. ``tap_tms``, ``tap_tdi``, ``tap_tdo`` and ``trst_n``
#. ``tck``, ``hreset_n``, ``hclk``, ``core_rst_n`` and ``core_clk``
#. ``scan_en`` and ``scan_mode``
#. the write port and the command port
#. bits 32 to 39 of ``scan_in`` and ``scan_out``, for the top's chains
#. bits 0 to 15 of ``scan_in`` and ``scan_out`` and bits 0 to 3 of
   ``mon_alert``, for the north row

The exact coordinates are in the LEF abstract.

Supply
------

The block has one supply domain, VDD and VSS. The top's supply pins are its
M9 straps, 1.6 um wide at 8 um pitch, with VDD and VSS 4 um apart. The
bumps are planned at 40 um pitch over the whole die, centred on it, with VDD
and VSS alternating in both directions (VDD where column plus row is even).
The M9 pitch puts two straps of each net under each bump. The bumps are not
drawn in the block's layout. The flow writes their positions as sign-off's
feed points, three points on each of the two straps of the bump's net.
The bump pad size and the chip's bump map are not specified here.

Below M9 the top's grid has:

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - layer
     - width
     - pitch
     - use
   * - M8
     - 0.6 um
     - 2.0 um
     - mesh over the whole die, close enough that each band of rows lies
       under both nets, and the landing on the tiles' M7 pins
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
     - straps, cut back at the tiles, and the landing on the banks' M4
       supply pins
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails

The M5 straps that end at the tiles next to the die edges are carried on to
the outermost rails, and a VDD and a VSS strap on M5 run along the outer
side of each bank pair, so that the port buffers in the operand strips and
the rows beside the banks are not fed through long runs of rail.

The tile's supply pins are its M7 straps, 0.544 um wide at 10.8 um pitch,
11 shapes of each net (run "tile sign-off, full run with record"). One pair
of straps is centred on the monitor's M7 supply pins, and no other strap
crosses the monitor. Inside the tile, M5 and M6 straps at 5.4 um pitch stop
at the keep-out and feed the M1 and M2 rails. The top joins each tile where
its M8 straps cross the tile's M7 pins, with vias at each crossing. A chip
that places the tile itself must land its straps on those M7 pins in the
same way.

The static IR-drop limit is shared between the levels, because their drops
add. Sign-off's IR check holds the tile to 0.8% and the top to 1.6%. The
project's measurement at 1.25 times the sustained workload's power, with
the tile fed at the top's M8 landings, gives the tile 0.498% on VDD and
0.539% on VSS, the worst of each within 5 um of the keep-out, and the top
1.309% on VDD and 1.201% on VSS; added, 1.807% and 1.740%, under the 3%
limit (run "release 1.0"). The maps are in runs/.

Sign-off's power figure at the sustained workload is 11.7 mW for one tile
and 139.6 mW for the top (run "release 1.0"). The top's figure is an
estimate (Estimates from the bank model).

Droop and thermal alert
-----------------------

Each tile holds a droop and thermal monitor, a 10 x 10 um black box whose
LEF and Liberty views are written by this project. Its alert pin is on M4 at
its west edge, and its supply pins are on M7. ``mon_alert[t]`` is the alert
of tile *t*'s monitor, passed to the top's west edge through buffers alone.
It is active high and asynchronous, and the block itself does not read it.

The alert is meant for the chip's clock generator, which stretches
``core_clk`` while the alert is high (Chaconne-ODN interface manual, Droop
and thermal monitor). Because the generator stretches the next cycle after
an alert, the alert must reach the top's west edge within one ``core_clk``
period of leaving the tile. Inside the tile the path from the monitor to the
port is bounded to 200 ps. The wire from the top's pin to the clock
generator, the generator's response and the monitor's thresholds are not
specified here.

The monitor's layout is not part of the block. Its box is empty in the GDS
of both levels, and the chip must supply a monitor that matches the
project's abstract, in outline, pins and blocked layers.

Scan
----

Scan uses mux-D flops (SDFHx1), stitched by location after placement. Each
flop's QN drives the next SI, so every flop inverts the shifted data. The
TAP and its flops, the banks and the monitors are not scanned. No chain ends
on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - ports
     - clock
     - flops per chain
     - run
   * - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - ``core_clk``
     - 1,415 to 1,416
     - "tile with scan stitched" (placed tile)
   * - ``scan_in[38:32]``, ``scan_out[38:32]``
     - ``core_clk``
     - 981
     - "top routed, full sign-off run with record"
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 284
     - "top routed, full sign-off run with record"

The four chains of tile *t* pass from the top's ``scan_in[4t+b]`` straight to
the tile's ``scan_in[b]`` and back from its ``scan_out[b]`` to the top's
``scan_out[4t+b]``, so the top has 40 chains, none over 1,500 flops. On the
way the links pass through buffers alone, and no register. Each
level's flow writes the order of its chains (chain, position and instance)
beside its netlist.

To shift, ``scan_mode`` and ``scan_en`` are held high and ``core_clk`` and
``hclk`` run at 10 ns (100 MHz). ``scan_mode`` opens all clock gates and
passes the reset ports straight through the reset synchronizers. Scan ports
have 4 ns of input and output delay in shift. In functional use
``scan_mode`` and ``scan_en`` must be low. Shift through all 40 chains of the
final netlists passed in simulation (run "release 1.0").

In the RTL the chains do not exist. There ``scan_out`` is driven low and
``scan_in`` is unread, so only the layout netlists carry scan. The capture
procedure and pattern generation are not specified here, and no mode of the
constraints times a capture with ``scan_mode`` high and ``scan_en`` low.

Memory BIST
-----------

Memory BIST tests the banks one at a time with March B, at ``core_clk``,
and is controlled through the TAP. The instruction register is 4 bits wide
and captures 0b0001. All registers are shifted least significant bit first,
``tap_tdi`` entering at the most significant bit. ``tap_tdo`` is launched on
the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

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
     - 5 bits, read and write
   * - ``MBIST_STATUS``
     - 0b1001
     - 19 bits, read only
   * - ``BYPASS``
     - 0b1111 and all unused codes
     - 1 bit, captures 0

``MBIST_CTRL`` is written at Update-DR and reads back its value at
Capture-DR. Test-Logic-Reset clears it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``ENABLE``
     - 1 asks for the banks and runs the test, 0 stops it and returns them
   * - 1
     - ``ALL``
     - 1 tests all eight banks in turn from bank 0
   * - 4:2
     - ``BANK``
     - bank tested when ``ALL`` is 0

``MBIST_STATUS`` is captured at Capture-DR through a two-flop synchronizer
on ``tck``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``GRANT``
     - the core has handed the banks to memory BIST
   * - 1
     - ``DONE``
     - the test is over and the results are stable
   * - 9:2
     - ``TESTED[7:0]``
     - one bit for each bank whose test has completed
   * - 17:10
     - ``FAIL[7:0]``
     - one bit for each bank in which a read mismatched
   * - 18
     - ``BUSY``
     - a bank is under test

The procedure, with ``core_clk`` running and ``core_rst_n`` released:

#. Reset the TAP with ``trst_n`` or with five ``tck`` cycles of TMS high.
   The instruction is then ``IDCODE``.
#. Load ``MBIST_CTRL`` into the instruction register and shift in 0b00011
   for all banks, or ``ENABLE`` = 1 with ``BANK`` set for one bank.
   ``BANK`` and ``ALL`` are read when the test starts.
#. The core closes the write and command ports, performs the writes and
   commands already accepted, lets their frames reach the tiles, and then
   sets ``GRANT``. The test starts with the grant.
#. Load ``MBIST_STATUS`` and shift out its 19 bits until ``DONE`` is 1.
   ``DONE`` rises 32 ``core_clk`` cycles after ``TESTED`` and ``FAIL`` have
   settled.
#. A bank passes when its ``TESTED`` bit is 1 and its ``FAIL`` bit is 0. A
   test of all banks passes with ``TESTED`` = 0xFF and ``FAIL`` = 0x00.
#. Shift 0 into ``ENABLE``. The banks return to the sequencer, both ports
   reopen and ``GRANT`` falls. Bank contents are undefined after the test,
   so the banks must be written again before use.

March B runs on addresses 0 to 255 with all-zero and all-one words, in the
elements up(w0); up(r0, w1, r1, w0, r0, w1); up(r1, w0, w1); down(r1, w1,
w0); down(r0, w1, w0), 16 operations per address. A bank takes 4,096
accesses, one a ``core_clk`` cycle, and 4,100 ``core_clk`` cycles with the
last compares (3.64 us at 889 ps). A core reset
stops a running test and clears its results, and the test starts again if
``ENABLE`` is still set. Clearing ``ENABLE`` early leaves ``DONE`` at 0 and
``TESTED`` showing only the completed banks.

The test passed on all eight banks in simulation of the final top netlist
through the TAP, with the tile's routed netlist in all eight places and a
behavioural model of the bank (tests/cases/fakeram_256x128.v), and the same
run with a stuck cell in one bank, with the tiles from the RTL, failed that
bank alone (run "release 1.0"). The bank model differs from the kit's
model of the macro in one point: the kit's model ORs the write data into
the word, so that a word once set to ones never returns to zeros and March
B would fail on every bank, while this model replaces the word. It keeps
the kit's read-first order and its unknowns. The stuck-cell case uses a copy
of it with one cell held (tests/cases/fakeram_256x128_stuck.v).

Hand-off views
--------------

``make handoff``, run after ``make signoff``, collects the views of both
levels, as ``make signoff`` built them, into ``build/handoff/`` together
with a manifest.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - view
     - ``odn_tile``
     - ``odn_top``
   * - GDS
     - the tile's layout, with the monitor's box empty
     - the top's layout with the tile's layout merged, with the banks and
       monitors left as their abstracts
   * - LEF abstract
     - outline, pins and blockages
     - outline, pins and blockages
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - Verilog netlist
     - one for simulation, and one for LVS with the physical cells and
       supply pins
     - one for simulation, and one for LVS with the physical cells and
       supply pins
   * - SPEF
     - one for each corner, as sign-off extracted it
     - one for each corner, as sign-off extracted it
   * - SDC
     - func, shift
     - func, shift, mbist

Each Liberty file is written in a session with its corner alone, from the
level's functional-mode constraints with the driving cells left out. The timing model would
otherwise fold an input's driving cell into every arc from it, the clock's
arcs included, and the chip's drivers would be counted twice.

The setup and hold constraints of a Liberty view are single values, each
taken at one slew on the data input: a larger slew gives a larger setup and
a smaller hold. Each view therefore takes its setup constraints at 150 ps on
every data input and its hold constraints at an ideal edge, and gives every
data input a ``max_transition`` of 150 ps (``VIEWS_INPUT_SLEW`` in the
Makefile). The view is bounded on both sides for any input slew up to that
limit, and a level that drives an input more slowly breaks the limit in its
own slew check. The top builds on the tile's views written in the same way.
The clock inputs keep an ideal edge in the views.

The netlists and SPEF of the top refer to the tile as a cell, so a flat
simulation or extraction needs the tile's views as well. The banks and
monitors are macros in the netlists and have no layout in the GDS, so the
chip must supply their layout.

Estimates from the bank model
-----------------------------

The bank macro ``fakeram_256x128`` has a Liberty view at the typical corner
only (0.7 V, 25 C). The SS and FF analyses read that same view with its
delays derated by 10% either way. The figures of the top that include a bank
are therefore estimates:

* setup and hold of the paths into and out of the banks in all modes and
  corners, among them the read data into the fill's read registers and the
  at-speed memory BIST paths
* the top's Liberty views, where an arc passes through a bank
* the top's power and the IR drop that rests on it (the project's IR
  measurement takes 3.5 mW for each bank in place of the Liberty's figure)
* DRC and LVS of the top, which take each bank as its LEF pins
* the memory BIST simulation, which uses a behavioural model of the bank

Figures of the tile alone do not depend on the bank model.

Status
------

Release 1.0 (runs/release_1_0.rst) hands off both levels from one run of
``make signoff`` and ``make handoff`` on a clean checkout. The tile is
signed off: ``SIGNOFF PASS odn_tile``. The top is not: sign-off failed it
on routing (the ECO stage wrote its database after an extraction that drops
the router's patch shapes), lvs (shapes missing from the GDS and one short
of VSS with three operand outputs, cause not found), electrical (3 pins
over the slew limit at SS) and slack (the far tiles' scan inputs in func and
mbist). The top's views therefore carry these open items, each listed with
its figure in the README, Release 1.0, and in the pending list of the
sign-off configuration. The top's views are not fit for tape-out until they
are closed.
