Top: clock tree, scan controls and repair after global routing
==============================================================

These runs build the top from synthesis on the tile views of the clean run
(the routed tile of commit 2dc8df6), in scratch copies of the working tree,
six threads each. They judge the top's own fixes; the top is built again on
the tile's new views once those are routed.

Flow SDC against sign-off SDC
-----------------------------

A session of the clock trial had timed setup at -1,309.5 ps with the flow
SDC where the functional SDC gave -187.4 ps (runs/top_clock_trial.rst). On
the clock tree database of the build below, with placement parasitics at SS
and one corner loaded, both SDCs give the same figures (WNS -133.0 ps, TNS
-659.3 ps) and the same failing endpoints (wr_valid to the two write beat
clock gates). The earlier figure came from a session with both corners
loaded and a global route of its own; which paths made it was not found.

Build to global routing
-----------------------

In the flow (commit 5df6ebd): leaf clock buffers moved to their registers
(47 moved), clock nets on M4 to M7, scan_mode left free with its paths not
optimised, the flow slew limit at 280 ps, and the grid joined at the
die-edge rails and beside the banks (runs/top_ir_grid.rst). The first
global route overflowed by 4 tracks on M4 and 2 on M6 over bank 2, where
M7 was 2% used, so the M4 and M6 reserves were lowered to 0.15 and 0.1; the
route then had no overflow.

.. list-table::
   :header-rows: 1

   * - figure, func, flow checks
     - routed top of the clean run
     - clock tree
     - global route
   * - setup WNS at SS
     - -1,331.7 ps (sign-off)
     - -109.9 ps
     - -176.7 ps
   * - hold WNS at SS / FF
     - -724.3 ps (sign-off)
     - +11.2 / +9.2 ps
     - -46.7 / -40.8 ps
   * - core_clk mean arrival, top registers
     -
     -
     - 749.9 ps, tile pins 382.0 to 434.4 ps

Repair after global routing
---------------------------

flow/odn_top/grt_repair.tcl repairs in a session of its own on the global
route's parasitics and then routes globally afresh, without the router's
incremental update (it did not end in 35 minutes in one build and stopped
with GRT-0228 in another). Three tries on the same global route, and the
script as committed in a build of the committed flow (its own global route,
before and after):

.. list-table::
   :header-rows: 1

   * - figure, both corners, after the fresh route
     - before repair
     - helper defaults
     - no buffer removal
     - no buffer removal, hold may break setup
     - the same, in the flow's build
   * - setup WNS
     - -180.2 ps
     - -236.6 ps
     - -180.0 ps
     - -204.6 ps
     - -162.9 -> -107.4 ps
   * - setup TNS
     - -15,823.7 ps
     - -3,145.6 ps
     - -3,201.5 ps
     - -3,296.3 ps
     - -30,588.0 -> -1,170.5 ps
   * - hold WNS
     - -74.4 ps
     - -64.3 ps
     - -32.7 ps
     - -33.3 ps
     - -56.1 -> -60.0 ps
   * - hold buffers
     -
     - 1,121
     - 13
     - 14
     - 1,150

With the helper's defaults repair_timing took out 144 buffers, among them
the slew buffers that repair_design had just put on the write data nets to
the banks, which then reached 925 ps of slew at the banks' data registers.
Buffer removal is therefore off in this session. In the trials the hold
pass stopped with RSZ-0064 at -14.0 ps on scan links of
``u_fill.g_read[1]``, after inserting and then removing about 1,100
buffers, with and without ``-allow_setup_violations``. In the flow's build
it kept 1,150 buffers, and hold after the fresh route was still -60.0 ps:
the fresh route moves the hold figures as much as the repair does. Neither
is understood yet.

Clock gate enables
------------------

The worst setup endpoints are the enables of the write beat clock gates
(wr_valid, 445 ps input budget) and of one fill read gate (read_slot). The
gates' clock pins sit 290 ps ahead of the registers' mean arrival, because
their gated branches are four levels deep (290 registers behind each beat
gate)::

    u_wrport.u_beat_gate_1.u_icg/CLK   477 ps
    input external delay reference     780.7 ps (u_fill.g_bus[2].word[113])
    slack at ENA                       -109.9 ps

The registers behind each gate launch with 112 to 190 ps to spare, so a
script after the tree delayed each such gate's clock pin by up to four
buffers, as many as share the slack evenly between the enable and the paths
that its registers launch. On the clock tree database, one corner loaded,
placement parasitics:

.. list-table::
   :header-rows: 1

   * - gate
     - enable before
     - launch slack
     - buffers
     - enable after
   * - u_wrport.u_beat_gate_0
     - -109.8 ps
     - 112.5 ps
     - 4
     - -20.9 ps
   * - u_wrport.u_beat_gate_1
     - -110.8 ps
     - 134.8 ps
     - 4
     - -20.9 ps
   * - u_fill.g_read[0].u_gate
     - -86.8 ps
     - 190.3 ps
     - 4
     - +5.2 ps

In the flow's clock tree stage, with both corners loaded, the same script
read the beat gates' enables at -313.7 and -318.7 ps and delayed 32 gates
(the fill's row, bus and repeat gates among them). The scan links into
their registers then missed hold, and the hold repair stopped at its buffer
limit (RSZ-0060, 7,441 hold buffers, -13.3 ps left). The script is not in
the flow.

The script ran inside the stage, ahead of the stage's own repair, on a build
that also had the bank-edge straps, and read the enables 200 ps worse than
the trial did on its repaired database. With both corners loaded on that
repaired database the enable reads -109.7 ps, as with one, so loading both
corners is not what differs.

The beat gates cannot close by the tree alone: the enable and the paths
that the registers launch have 2.7 ps (gate 0) and 24.0 ps (gate 1) to
share between them. That needs the enable from a register, which is an RTL
change under the freeze rule, or a budget derived again; neither is made
here.

Routed build
------------

The build above was routed in detail on six threads (34 passes, 0 markers),
filled and streamed, and ``signoff run signoff/odn_top.toml --only
ir,clocks,electrical,slack`` was run on it with the clean run's tile views
in place of build/odn_tile/views. This is a partial run on a scratch build,
not the project's sign-off; drc, lvs, the functional checks and levels were
not run on it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - routed top of the clean run
     - this build
   * - setup WNS, func, SS
     - -1,331.7 ps on 732 endpoints
     - -56.6 ps on 10 (scan_in[28] to tile 7's scan_in[0])
   * - output setup, func, SS
     -
     - -15.9 ps on 4 (tile 3's scan_out[1] to scan_out[13])
   * - hold WNS, func, SS / FF
     - -724.3 ps on 526 endpoints (SS)
     - -76.9 ps on 95 / -41.8 ps on 133
   * - slew at SS / TT
     - 1,055 pins over 320 ps
     - 38 pins (worst 396 ps) / 4 pins
   * - clock slew at TT
     - up to 1,511 ps
     - 126.6 ps on 10 of 7,251 pins
   * - port register skew, core_clk, SS
     - 88 ps
     - 103.3 ps, 5 of 598 over 44.45 ps
   * - static IR drop, VDD / VSS (limit 1.6%)
     - 2.15% / 157.79%
     - 0.98% / 1.00%, the ir check passes

The worst hold paths run from the banks' read data (``rd_out``) into the
fill's read registers, whose gated clocks arrive late, and from bank data
registers into the fill's scan links. The worst setup paths are the scan
ports between the west edge and the tiles, which the specification's 40%
budget leaves 356 ps for.

Leaf clocks split at the banks
------------------------------

The worst hold path of the routed build was read with its SPEF and with the
placement estimate on the same database (func, SS)::

                                     extracted    estimated
    clkbuf_bank_1/Y, bank 1's clock    463.8 ps     549.0 ps
    rd_out[45] at the register's D     702.8 ps     803.2 ps
    register clock pin, slew           137 ps       28 ps
    register clock pin, arrival        772.6 ps     780.2 ps
    hold slack                         -76.9 ps     +44.2 ps

The register's leaf buffer (``clkbuf_4_3__f`` of ``u_fill.g_read[1]``)
stood above the bank pair and drove two registers at x 160 um and two at x
200 um, on both sides of banks 1 and 5. Its routed wire carried 33.8 fF and
43 ps of delay, where the estimate had 4 ps. The tree builder had built 40
such leaves whose registers span more than 30 um, up to 102 um, most of
them on the fill's gated clocks.

A smaller clustering diameter (CTS_CLUSTER_DIAMETER of 25 um) changed only
the ungated tree: 43 leaves still spanned more than 30 um, because the
gated clocks' subtrees are built level by level. flow/odn_top/clock.tcl
now splits a leaf whose registers fall into two groups more than 15 um
apart: the larger gap along x or y decides the groups, and the second group
gets a new buffer of the same cell on the same input, which the next step
moves to its registers like every other leaf buffer. The same build,
started again from the tree (clean run's tile views, seven threads), with
30 ps of setup margin in the repair after global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - flow of commit 5df6ebd
     - leaves split, 30 ps margin
   * - leaves split
     -
     - 45
   * - leaves spanning more than 30 um
     - 40
     - 7 (at most 50.1 um)
   * - after the tree: setup WNS / TNS at SS, func
     - -95.2 / -491.1 ps
     - -96.4 / -515.0 ps
   * - global route, before repair: setup WNS, hold WNS
     - -162.9, -56.1 ps
     - -184.3, -44.4 ps
   * - global route, after repair and a fresh route: setup WNS / TNS
     - -107.4 / -1,170.5 ps
     - -129.9 / -902.5 ps
   * - the same, hold WNS
     - -60.0 ps
     - -20.3 ps
   * - hold buffers in the repair
     - 1,150
     - 1,152

The worst setup endpoints after repair are the write beat clock gates'
enables (``u_wrport.u_beat_gate_1.u_icg/ENA``), as before; the margin makes
the repair work on them longer without closing them.

Routed on the new tile views
----------------------------

The top of commit 264b63a was built from the floorplan on the views of the
routed tile above (operand registers left in place), eight threads: 40
leaves split, 1,540 hold buffers in the repair after global routing
(setup -89.6 ps, hold -42.0 ps after the fresh global route), detailed
routing to 0 markers in 39 passes (48 minutes), then fill and GDS. It was
given to ``signoff run signoff/odn_top.toml --only
ir,clocks,electrical,slack -j 6``, a partial run on a scratch build (9
minutes):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - routed build of commit 5df6ebd, clean run's tile views
     - this build
   * - setup WNS, func, SS
     - -56.6 ps on 10 (scan ports)
     - -85.7 ps on 9 (``wr_valid`` to the write beat clock gates' enables)
   * - output setup, func, SS
     - -15.9 ps on 4
     - -5.7 ps on 1 (tile 3's scan_out[3] to scan_out[15])
   * - hold WNS, SS / TT / FF
     - -76.9 ps on 95 (SS) / not read / -41.8 ps on 133
     - -53.7 ps on 57 / -28.4 ps on 84 / -40.0 ps on 145
   * - slew at SS
     - 38 pins (worst 396 ps)
     - 12 pins (worst 475.6 ps at ``_15634_/A``)
   * - clock slew at TT
     - 126.6 ps on 10 pins
     - met
   * - port register skew, core_clk, SS / TT
     - 103.3 ps, 5 of 598 over 44.45 ps
     - 69.2 ps, 542 of 598 over / 51.6 ps, 152 over
   * - static IR drop
     - passes
     - passes

The scan ports to and from the west edge now meet setup except one output
by 5.7 ps, and the clock slew limit is met. The worst setup endpoints are
the write beat clock gates' enables again (the tree alone cannot close them,
see Clock gate enables). Hold still misses from bank 1's read data into
``u_fill.g_read[1]`` and from bank 1's data registers into its scan links:
splitting the leaves took the worst from -76.9 to -53.7 ps at SS but left
those registers' clock late against the bank's. On the worst path bank 1 is
clocked at 487 ps, from its own buffer on the write data gate's clock input,
and ``u_fill.g_read[1]`` at 789 ps, behind its clock gate and three levels
of gated tree on the other half of the tree; a 31.6 fF branch of that tree
alone takes 117 ps. The bank's read data (196 ps clock to output) and one
hold buffer do not cover 300 ps of skew. Clocking the bank later moves the
hold problem to its data inputs, so the bank's clock point and the read
registers' gated tree have to be placed together; that is not done yet. The port registers' spread
grew: their mean arrival is 671.9 ps at SS, and the write port's beat
registers arrive up to 69 ps before it.

Flat timing across the hierarchy (``make top-measure-flat`` in the scratch
checkout: both netlists, each copy of the tile with the routed tile's SPEF,
func.sdc):

.. list-table::
   :header-rows: 1

   * - figure
     - clean run
     - this build
   * - setup WNS, SS, all paths / across the tile boundary
     - -1,331.6 / -966.5 ps
     - -73.9 / -73.9 ps (TNS -661.1 ps)
   * - hold WNS, SS, all / across the boundary
     - -724.5 / +40.1 ps
     - -54.4 / +32.1 ps
   * - setup WNS, FF
     -
     - +107.7 ps
   * - hold WNS, FF, all / across the boundary
     - - / -22.4 ps
     - -40.2 / -8.0 ps

The worst boundary path runs in func from ``scan_in[13]`` through the top's
buffers into tile 3, where the scan input passes three hold buffers and the
tile's input buffer before the first flop's SI: 158 ps in the first of them
behind 122.5 ps of top wire, where the tile's timing model allows 88 ps of
setup at the pin. At FF the boundary misses hold by 8.0 ps. The tile's scan
input budget (40% of the period in func) holds for the block-level runs but
not flat; it needs to be derived again in the specification, or the tile's
hold buffers moved behind the input buffer.

Not run on this build: drc, lvs, the functional and structural checks,
levels and the own measurements other than flat timing.

Gated branches balanced, beat enables at the pin
------------------------------------------------

The routed top of commit 264b63a, read with sign-off's SPEF at SS, showed
each clock gate's registers balanced among themselves (within about 2 ps)
but the groups' mean arrivals spread from 611 ps (``u_fill.g_read[0]``) to
794 ps (``u_fill.g_row[0]``), with the ungated registers at about 755 ps:
the write beat registers 100 ps early (the port register skew of 69.2 ps),
``u_fill.g_read[1]`` late against bank 1 (the hold misses), and each beat
gate's clock pin as early as its registers. The worst enable path also ran
from ``wr_valid`` 92 um east to its input buffer and the enable gates, and
53 um back west to the clock gates, 159 ps after the pin.

Commit ec8aa99 adds two steps to the top's clock tree stage
(flow/odn_top/clock.tcl, flow/odn_top/balance.tcl): ``wr_valid``'s input
buffer is moved to its pin and each beat gate's enable driver beside its
gate, and each gate's registers are balanced against the ungated
registers by delay buffers ahead of the gate's clock pin, after the tree
on placement parasitics and again after global routing, on its
parasitics, in a session of its own (flow/odn_top/grt_balance.tcl). In the
repair session itself the balancing's edits made repair_design stop with
EST-0104 (inconsistent parasitics state), even after a fresh global route.
The tree builder itself moves each clock gate to the centre of its
registers: a gate moved to the pin before the tree was back at its old
place after it, so only the enable driver follows the gate.

Build e6: the top from the placement of the committed flow's top on the
views of the tile that passes sign-off (commit 264b63a's tile), eight
threads; the flow files equal those of commit ec8aa99 but for comments
and the ECO stage, which is not in the chain.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock tree, placement parasitics
     - 48 gates, their groups' means 702.0 to 833.8 ps before and 789.6 to
       833.8 ps after, 50 delay buffers; ungated registers at 808.7 ps
   * - beat gate enable, flow's estimate at the tree
     - -112.1 ps before the move, -23.0 ps after (trial on the previous
       placement, four threads)
   * - global route, before balancing
     - groups 799.8 to 888.6 ps, ungated 841.4 ps
   * - global route, after balancing
     - groups 818.5 to 855.1 ps, 62 delay buffers in all
   * - repair after global routing, fresh route
     - setup -125.3 -> -102.2 ps, hold -37.2 -> -22.5 ps (both corners),
       1,477 hold buffers
   * - detailed route
     - 0 violations after 28 passes (45:44)

``signoff run signoff/odn_top.toml --only ir,clocks,electrical,slack -j 7``
on build e6 (a partial run on a scratch build):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - routed top of commit 264b63a
     - build e6
   * - setup WNS, func, SS
     - -85.7 ps on 9 (beat gate enables)
     - -74.1 ps on 8 (``scan_in[28]`` to tile 7's ``scan_in[0]``; all 8
       are scan inputs of tiles 3 and 7)
   * - output setup, func, SS
     - -5.7 ps on 1
     - met
   * - hold WNS, SS / TT / FF
     - -53.7 / -28.4 / -40.0 ps
     - -41.2 ps on 81 / -20.1 ps on 67 / -17.6 ps on 90 (scan links between
       gated groups, ``u_fill.g_bus[2]`` to ``u_fill.g_row[0]``; at FF
       ``u_wrport.beat_0`` to ``u_seq.bank_write_data``)
   * - slew at SS
     - 12 pins (worst 475.6 ps)
     - 18 pins (worst 390.6 ps, ``_15639_/A``)
   * - port register skew, core_clk, SS
     - 69.2 ps (542 of 598 over 44.45 ps)
     - 27.4 ps, the clocks check passes
   * - clock skew / mean arrival, core_clk, SS
     - 202.7 / 671.9 ps
     - 132.8 / 705.4 ps
   * - static IR drop
     - passes
     - passes (0.93%)

The beat gate enables and the port register skew are closed. The
registers' arrival at SS in the routed build, by group (the flow's final SPEF,
one corner): gated groups 715.6 to 793.8 ps, write beat registers 740.8
and 743.6 ps, so the spread of the groups fell from 183 to 78 ps (the
earlier build was read with sign-off's SPEF, this one with the flow's); the
global route's estimate of the groups (818.5 to 855.1 ps) did not hold to
the routed clock nets within 25 ps. The remaining hold misses are scan
links between groups at the two ends of that spread, where the early and
late derates apart take 40 to 70 ps of a 700 ps clock path.

Flat timing (``make top-measure-flat`` in the scratch checkout):

.. list-table::
   :header-rows: 1

   * - figure
     - routed top of commit 264b63a
     - build e6
   * - setup WNS, SS, all / across the boundary
     - -73.9 / -73.9 ps
     - -64.9 / -64.9 ps
   * - hold WNS, SS, all / across the boundary
     - -54.4 / +32.1 ps
     - -41.8 / -5.8 ps (tile 1's ``fill_credit`` to ``u_seq.credit_return[1]``)
   * - hold WNS, FF, all / across the boundary
     - -40.2 / -8.0 ps
     - -17.6 / +2.0 ps

The tiles' registers now sit about 140 to 220 ps ahead of the top's at SS
(tile 1's ``fill_credit`` at 569.1 ps, ``u_seq.credit_return[1]`` at
790.9 ps), since the balancing delays the top's gated groups to the
ungated registers and the tiles stay where the tree builder put them. That
helps the tiles' scan outputs and costs their scan inputs and the paths
into them.

Rejected in trials of this stop:

- A BUFx4 of the top's beside each tile scan input (build e8, kept from
  repair) to give the pin a sharp edge: at the repair after global routing
  the worst scan input path read -183.5 ps against -129.9 ps without it.
- A hold margin of 40 ps in the repair after global routing (build e9): the
  hold pass inserted 3,697 buffers on 10,889 endpoints and stopped
  improving at -22.1 ps on a scan link of ``u_fill.g_read[1]`` after 4,700
  iterations; the run was stopped.
- The ECO stage as first written, which took out only the wires of the
  nets on new or resized cells: on the routed top of commit 264b63a its
  repair met hold (-53.7 -> +6.7 ps with 893 buffers, 84 -> 35 slew
  violations at the flow's 280 ps), but the detailed router then routed
  every net again over the old wires and counted 506,310 violations at 30%
  of its first pass (2,851 at that point in the fresh route); the run was
  stopped.

ECO on the routed top, every wire routed again
----------------------------------------------

flow/odn_top/eco.tcl on build e6's routed database (5_route_routed.odb),
eight threads: extraction of its own, repair_design, setup repair, hold
repair with 10 ps of margin and setup repair again, the unchanged cells
held in place and the 785 new or resized cells padded by a site, then the
wires of all 46,920 signal and clock nets taken out and the design routed
again along the incremental global route's guides, with at most 30 passes:

.. list-table::
   :header-rows: 1

   * - step (flow's figures, both corners)
     - setup WNS
     - hold WNS
     - slew violations at 280 ps
   * - before
     - -72.9 ps
     - -41.2 ps
     - 63
   * - repaired, before legalisation
     - -72.9 ps
     - +10.0 ps
     - 46
   * - routed again, new extraction
     - -70.1 ps
     - -18.2 ps
     - 17

The router left 12 violations after its 30th pass (43 minutes); the first
route of the same build had reached 0 after 28. Fill and GDS were then
made from it, and ``signoff run signoff/odn_top.toml --only
clocks,electrical,slack -j 8`` was run (a partial run on a scratch build
with 12 router violations; routing, drc and lvs were not run on it):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - build e6
     - build e6 after the ECO
   * - setup WNS, func, SS
     - -74.1 ps on 8
     - -73.0 ps on 8 (the same scan inputs)
   * - hold WNS, SS / TT / FF
     - -41.2 ps on 81 / -20.1 ps on 67 / -17.6 ps on 90
     - met / -6.8 ps on 2 / -18.2 ps on 2 (``u_fill.g_read[1].word[27]`` to
       ``word[45]``, a scan link inside one group)
   * - slew
     - 18 pins over at SS
     - none over, the electrical check passes
   * - clocks check
     - passes
     - passes

Flat timing after the ECO (``make top-measure-flat``): setup -63.3 ps at SS
(all across the boundary), hold -12.5 ps at SS and -18.2 ps at FF, across
the boundary -4.5 ps at SS (tile 1's ``fill_credit`` into the top) and
+2.4 ps at FF.

The ECO takes the hold misses from 81 endpoints to 2 and the slew pins to
none. Routing every net again moves hold by up to 28 ps from the repair's
figure; a second run from the same routed database tried 25 ps of hold
margin with the router's own limit of passes (build e6b, below).

The same ECO from build e6's routed database with 25 ps of hold margin and
the router's own limit of passes (build e6b, eight threads) repaired hold
to +18.5 ps before routing (flow's figure) but changed 8,373 cells instead
of 785; its router reached 0 violations after 13,058 in the first pass
(about 60 minutes), and the new extraction gave setup -259.8 ps, hold
-18.9 ps and 19 slew violations at 280 ps (flow's figures, both corners).
The larger margin is therefore not kept: the stage in the chain uses the
flow's 10 ps, with the router's own limit of passes, under which e6b's
route converged. Neither fill, GDS nor sign-off were run on e6b.

Long wires split at global routing, build e10 (rejected)
--------------------------------------------------------

The scan input of tile 7 (``scan_in[28]`` to ``g_tile[7].u_tile/scan_in[0]``)
in build e6 after the ECO, read from sign-off's SS report and the routed
DEF: launch at the reference register's clock (751.6 ps) plus the 40%
budget (355.6 ps), then 240.9 ps through three BUFx12f on the channel at
x = 1.5, 99.6 and 188.6 um, the last driving 197 um of wire (mostly M5) and
40 fF into the tile's pin at x = 367.3 um; the tile's clock pin is reached
at 320.4 ps and its model adds 95.8 ps of setup, which holds the tile's own
hold buffers behind the pin. The ECO's ``repair_timing -setup`` made no
move on these paths (its log: 8 endpoints, 0 buffers inserted).

Trial: build e6's tree database (4_cts.odb) copied into a scratch checkout
of commit 2f8a027, and the top's repair after global routing
(flow/odn_top/grt_repair.tcl) given an extra ``repair_design
-max_wire_length 100`` after the stock repair, six threads. The repair's
own lines:

.. code-block:: text

   before:
   worst slack max -125.3
   trial: max wire length 100 um added 1640 instances
   split:
   worst slack max -159.3
       1025+ | ... | -110.497 | ... | 17 | g_tile\[3\].u_tile/scan_in[0]

Splitting every wire over 100 um added 1,640 buffers and made setup 34 ps
worse on the global route's estimate; the setup repair after it was still at
-110.5 ps on 17 endpoints, led by tile 3's scan input, after 1,025 moves,
when the run was stopped. The far tiles' scan inputs need about 370 um of
wire in the 168 ps that the budget, the tile's model and the clock leave, so
buffering alone is not expected to close them; a register per chain near
the west edge (one more flop in each tile chain at the top) would. That
changes the chains and the scan shift check, and is not made here.
