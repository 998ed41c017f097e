Top after release 1.0: patch shapes, edge pins, ECO estimates, scan links
=========================================================================

Release 1.0's top (runs/release_1_0.rst) failed sign-off's routing, drc,
lvs, electrical and slack checks. These runs read each failure on the
release's own databases, in scratch copies of the working tree with the
release's build folders copied in, and build the top again with the fixes.

Patch shapes lost in the ECO stage
----------------------------------

Sign-off's routing check counted 22,319 M2 min-area violations with the
note that no wire has a patch. The router's patch shapes, counted as RECT
entries of each net's wire on the release's databases (OpenROAD's wire
decoder, a short script run by hand):

.. list-table::
   :header-rows: 1

   * - database
     - wires
     - patch rectangles
   * - 5_2_route.odb (detailed route)
     - 48,147
     - 62,883
   * - 5_route_routed.odb (input of the ECO stage)
     - 48,147
     - 62,883
   * - 5_2_route.odb after ``extract_parasitics``, in a session of its own
     - 48,147
     - 0
   * - 5_route.odb and 6_final.odb (written by the ECO stage after its
       extraction)
     - 49,112
     - 0

The extraction drops the patches from the database in memory, and the ECO
stage wrote its database after its last extraction. The stage now writes
it before (commit 65d6d25). Build e11 (a clone of commit 4318965 with the
release's build folders, ECO stage and final stage run again on eight
threads) repeated the release's ECO figures exactly (setup -114.5 ps, hold
+0.1 ps, 29 pins over 280 ps) and its 6_final.odb holds 63,980 patch
rectangles. The tile's ECO stage is not in its chain (the Makefile), and the
release tile's databases keep their 85,805 patches.

Operand pins on the edge rail's supply shapes
---------------------------------------------

Sign-off's lvs found one short, VSS with ``op_a[123]``, ``op_a[1056]`` and
``op_a[1212]``, and its drc 39 'M5 may not bend' at y = 0.21 um. Probing
the release's GDS with KLayout at ``op_a[1056]`` (M5, x = 248.7 um, north
edge) showed the pin under a VSS M5 stub that grid_edges.tcl carries on to
the edge rail, with the stub's VIA23 to VIA45 stack at the rail (y =
264.87 um), and at the south marker (65.14, 0.21) the pin of
``op_a[2357]`` inside the stub from x = 65.04 to 65.16 um. The floorplan
puts each operand pin straight beyond its tile pin, and the top's M5
straps over the tiles fall on the same tracks. On the release's floorplan
database, every signal pin was compared with every supply shape of its
layer (the via stacks' layer shapes included):

.. list-table::
   :header-rows: 1

   * - edge and layer
     - pins overlapping a supply shape
     - pins closer than the layer's spacing
   * - north, M5
     - 29
     - 0
   * - north, M3
     - 17
     - 9
   * - south, M5
     - 29
     - 0
   * - south, M3
     - 17
     - 9

grid_edges.tcl now moves each such pin along its edge to the nearest track
of its layer that clears every supply shape and every other pin, and then
checks all pins again (FLW-914 if any still touches). On the release's
floorplan database the move took all 110 pins clear; the check alone, run
on the same database without the move, failed with FLW-914 for 110 pins.

Parasitics of nets that the ECO's repair changes
------------------------------------------------

Sign-off's worst slew pin (``wire25539/Y``, 349.1 ps) and its worst setup
path (``scan_in[30]`` to tile 7's ``scan_in[2]``, -114.3 ps) were on one
BUFx2 that the ECO stage's ``repair_design`` had inserted halfway along the
link (it is absent from 5_route_routed.odb, where a BUFx12f drove the tile
pin). The stage read the extraction and chose no estimate, so the resizer
timed the nets that it changed on wire-load models (EST-0027 in its log).
With ``estimate_parasitics -placement`` before ``read_spef`` (commit
450fbcf), the same repair on the release's routed database (a session run
by hand, four threads) started from the same figures (setup -143.1 ps, hold
-30.8 ps, 99 slew violations), left 15 slew violations after
``repair_design`` (51 before), and the tile 7 path at -15.3 ps after the
setup repair, on the repair's estimates before routing.

Repeaters on the tile scan links
--------------------------------

The far tiles' scan links miss the specification's 40% port budgets in
func and mbist. In release 1.0's sign-off report (func, SS) the link to
tile 3's ``scan_in[1]`` launches at the reference register's clock
(745.7 ps) plus the budget (355.6 ps), takes 295 ps through four buffers,
181 ps of it on the last 32.7 fF, and is captured at the tile's pin
(328.4 ps after the edge) with 125.8 ps of negative setup from the tile's
model: -83.5 ps. The tiles' registers are clocked 120 to 175 ps ahead of the
top's mean arrival, which favours the output links by as much as it costs
the input links; the sum of both is fixed by the budgets.

flow/odn_top/scan_repeaters.tcl (trial, not in the flow) takes a link's
buffers out and sets BUFx12f repeaters along its L-shaped path. With
placement estimates on the release's routed top (func, SS; worst input link
``scan_in[12]``, worst output link ``scan_out[31]``; -84.5 and -82.1 ps
before):

.. list-table::
   :header-rows: 1

   * - repeaters
     - input link (ps)
     - output link (ps)
   * - port buffer kept, 45 um steps
     - -84.1
     - -88.2
   * - port buffer kept, 60 um
     - -58.0
     - -64.0
   * - port buffer kept, 80 um
     - -36.9
     - -54.4
   * - port buffer kept, 100 um, BUFx16f
     - -43.1
     - -79.4
   * - a buffer at both ends of every link, 80 um
     - -66.9
     - -44.2
   * - at the port end and, on output links, 3 um from the tile pin, 80 um
     - -36.8
     - -44.2

Build e11b, the last row in the ECO stage of the release's routed top (a
clone of commit 270d821; eight threads). Under the incremental global route
that the stage keeps open, ``remove_buffers`` stopped with GRT-0703 (no
segment of the routing connects to the pin position), so e11b routed
globally afresh after the repair (82 s, no overflow) and then in detail
(0 violations). Its own extraction gave setup -97.2 ps, hold -20.4 ps and
60 pins over the flow's 280 ps slew limit, against -114.5 ps, +0.1 ps and
29 for the incremental stage of build e11. The worst setup path was still
tile 3's ``scan_in[0]`` (-110.3 ps): of its five repeater nets, three ran
mostly on M2 and M3 (68.7 um of M2 on one 80 um step); the new global
route also broke hold on ``u_fill.g_bus[1]`` (-20.4 ps) and setup on a
fill row register (-62.7 ps). The flow went back to the incremental stage
(commit f434991).

Build e11c (a clone of commit f434991 with the same repeaters, six
threads) kept the incremental route: the links were rebuilt right after
reading the database, before any parasitics and before the incremental
route opened, their wires taken out so that the extraction left them to
placement estimates; the route then opened, each link net was reconnected
to mark it for the route, and for the final incremental route the links
were marked as clock nets (M4 to M7 in grt.tcl) and as signals again after
it. A first attempt reconnected the nets after the parasitics were chosen
and stopped the repair with EST-0104. The second repaired to setup
-60.8 ps, hold +10.0 ps and 7 slew violations before legalisation, and the
detailed router reached 0 violations, but the stage then stopped on its
own check that every net is routed ('eco: the design has unrouted nets').
Which nets were left was not read; the likeliest are the links, whose
reconnection may not have given them guides. Repeaters on the scan links
are not in the flow.

Build e12: the top again with the pin move and the ECO fixes
------------------------------------------------------------

A clone of the working tree with release 1.0's build folders copied in,
so that synthesis and the tile (whose inputs had not changed) were reused
and the top was built again from its floorplan on twelve threads. The
clone's checkout moved while the build ran: the floorplan stage ran at
commit 450fbcf, the build was restarted from placement at commit 270d821,
and the checkout was moved to commit f434991 before the ECO stage began.
The flow's files of every stage are the same at 450fbcf and f434991 except
the ECO stage's, which ran at f434991 (the incremental route, with
placement estimates for changed nets and the database written before the
extraction); the stages' stamps, computed again with f434991's recipes
after the build, matched. Placement to GDS took from 08:43 to 11:47 UTC,
with trials e11b and e11c running beside it.

The flow's figures (both corners unless named):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - 110 operand pins moved off the edge rail's supply shapes
   * - global route, repair after it
     - worst setup -234.2 ps before and -209.2 ps after the repair
       (release 1.0: -192.7 and -173.7 ps); at SS in func -246.9 ps, all of
       the first eight endpoints the far tiles' scan inputs
   * - detailed route
     - 0 violations
   * - ECO, before its repair
     - setup -125.4 ps, hold -62.0 ps, 140 pins over 280 ps
   * - ECO, repaired, before legalisation
     - setup -125.3 ps, hold +10.0 ps, 13 pins over 280 ps
   * - ECO, after routing again (0 violations)
     - setup -121.8 ps, hold +4.3 ps, 36 pins over 280 ps
   * - final, func
     - SS setup -126.3 ps, hold +9.6 ps; FF setup +87.0 ps, hold +4.3 ps

Sign-off (``signoff run signoff/odn_top.toml -j 10`` in the clone, beside
the locked limits so that the lock check compared; its full output was
read):

.. code-block:: text

   SIGNOFF FAIL odn_top (not signed off): 22 passed; failed: routing, drc,
   lvs, clocks, levels; open: slack, electrical, record; not applicable:
   frozen, antenna, rebuilt, faults

- routing, drc and lvs: nothing failed but the release's pending rows,
  which the check asks to remove ('nothing fails under the pending row'):
  the patch shapes are kept, the edge pins clear the supply, and no short
  and no missing shape is left. drc ran on 265 of the die's 1,323 windows,
  as in the release.
- clocks: one of 598 port registers, ``u_fill.g_repeat[0].b_word[0]``, at
  769.3 ps against a mean of 700.3 ps at SS (69.0 ps, limit 44.45 ps) and
  53.9 ps off at TT; the release passed. Sign-off's timing table shows
  it on a port path only as the last flop of the top's scan chain 38 (its
  QN drives ``scan_out[38]``); its clock path was not read.
- slack (pending): setup -126.3 ps at SS in func and mbist, on 9 and 10
  endpoints, ``scan_in[15]`` to tile 3's ``scan_in[3]`` the worst; hold
  +4.3 ps at FF.
- electrical (pending): 4 pins over 320 ps at SS and 2 at TT, the worst
  ``place15898/A`` at 491.6 ps on ``u_fill.g_row[0].word[104]``, driven by
  one gate to three loads.
- levels: the clone has no sign-off run of its own tile ('no run of its
  own has judged this GDS'); the tile's GDS is release 1.0's, which signed
  off there.
- record (pending): runs/signoff.csv still holds commit 2dc8df6's top.
- Passed among others: lock, equiv, rtl, gatesim, bench, coverage,
  mutants, ir, grid, power, crossings, corners, parasitics. Figures: die
  128,510 um2, cell area 5,488.3 um2, wire 554,220 um, power 45.932 mW.

Own checks on e12 (make targets in the clone): scan shift through all 40
chains of the final netlist passed (1,286 s).
The measurements (``make -k NUM_CORES=2 top-measure``, bad cases not run):
utilization, SLVT share, keep-out and clocks passed (core_clk skew at SS
329.4 ps counting the tiles' registers, the tiles' own insertion 242.3 to
292.6 ps; at FF 205.9 ps). Flat timing failed: at SS setup -125.6 ps (the
scan input across the tile boundary) and hold -38.5 ps, across the
boundary +36.0 ps; at FF setup +75.2 ps, hold -13.5 ps, and across the
boundary -6.1 ps (release 1.0: +7.4 ps), whose path was not read. In the
release's flat run the worst hold path at SS (-42.0 ps) was read: it runs
from the port ``wr_addr[9]`` to ``u_wrport.beat_1[267]``, whose input delay
counts from a mean arrival of 597.1 ps in the flat design, where the
tiles' registers are among those counted, against about 745 ps among the
top's own registers that sign-off's view of the top counts. The IR
measurement first stopped for want of the tile's sign-off power table in
the clone, which was then copied from release 1.0 (same tile).
The IR measurement then passed (``make NUM_CORES=4 top-measure-ir``): top
VDD 1.403% and VSS 1.309% at 1.25 times the workload's power, with the
tile's drop added 1.901% and 1.848% (release 1.0: 1.807% and 1.740%).
Memory BIST March B through the TAP on the final top netlist with the
tile's routed netlist in all eight places passed all eight banks (1,673 s
of simulation), and the four-state reset simulation of the final netlists
passed (``make fourstate-netlist``). The bad cases of these checks were not
run on e12.

Build e13: the tree builder's delay buffers, slew after the hold repair
-----------------------------------------------------------------------

Sign-off of e12 found one port register, ``u_fill.g_repeat[0].b_word[0]``
(the last flop of scan chain 38, whose QN drives ``scan_out[38]``),
69.0 ps from the port registers' mean arrival at SS. Its clock path, read
with sign-off's SPEF and func.sdc in OpenSTA (a short script run by hand):
the register's clock arrives at 818.1 ps, behind five BUFx12 delay buffers
of the tree builder's own (``delaybuf_58`` to ``_62``, about 31 ps each)
ahead of the gates of ``g_repeat[0]`` (A and B) and ``g_repeat[1]`` (A).
The balancing step (flow/odn_top/balance.tcl) removes only its own delay
buffers, and e12's global-route balancing listed these three groups 84 to
94 ps late against the ungated registers' 829.4 ps with none of its own to
take out (18 to 25 ps late on placement estimates).

All four of e12's slew misses at SS lay on one net,
``u_fill.g_row[0].word[104]`` (an INVx2 to loads over about 105 um), to
which the ECO stage's hold repair had added ``hold27115``; the ECO log
ends its repair with 13 pins over the flow's 280 ps limit, and no slew
repair followed the hold repair.

Fixes (commits aa76968 and 8360cc3): the global-route balancing first takes
out tree-builder delay buffers ahead of late gated branches (one a round;
every register behind the buffer in a gated group more than 15 ps late;
no ungated register and no tile behind it; a dummy load of the tree
builder's, which drives nothing, does not count), and the ECO stage
repairs slew again after its hold repair.

Build e13: a clone of commit 8360cc3 with e12's build folders, the top
redone from global routing on 12 threads. The balancing took out
``delaybuf_57``, ``_13``, ``_62``, ``_67`` and ``_61``; ``g_repeat[0]``'s B
group went from 913.6 to 831.0 ps against the ungated 829.4 ps on the
global route's parasitics, and five groups stayed 18 to 88 ps late
(``u_fill.g_read[1]`` the latest), each behind a buffer that also feeds a
group less late than 15 ps. Taking out ``delaybuf_57`` and ``_67`` moved
bank 5's clock with its data gate. A first start with the dummy load
counted as a register (``clkload2`` on ``clkbuf_leaf_4``) took out four
buffers and was stopped in the repair after global routing.

The ECO stage (figures on its own extraction and the flow SDC): before,
setup -162.6 ps, hold -44.3 ps, 104 pins over 280 ps (e12: -125.4, -62.0,
140); after its repair, -154.5 ps, +10.0 ps, 20 pins; after routing again,
-159.7 ps, +0.6 ps, 42 pins (e12: -121.8, +4.3, 36). The second slew pass
reported 11 slew violations and changed no cell: the nets that the repair
changed are timed on placement estimates.

Full sign-off (``signoff run signoff/odn_top.toml --record -j 10``, 31 min):
SIGNOFF FAIL, 26 checks passed.

- clocks passes: ``u_fill.g_repeat[0].b_word[0]`` is the farthest of the
  598 port registers, 34.3 ps from the mean at SS (740.3 against
  706.1 ps), 33.1 ps at TT and 31.0 ps at FF, against 44.45 ps; clock slew
  23.6 ps at TT. It failed only because the pending row for it was still
  listed; the row is removed.
- record failed the same way: the run wrote its 14 figures to
  runs/signoff.csv, which is committed, and the row is removed.
- slack (pending): setup -163.5 ps at SS on 7 endpoints and -27.8 ps at
  TT on one, in func and mbist, ``scan_in[14]`` to tile 3's
  ``scan_in[2]`` the worst, and -6.0 ps at SS from tile 1's
  ``scan_out[3]`` to ``scan_out[7]``; +49.1 ps at FF. The link from the
  port to the tile pin took 369.6 ps here against 332.3 ps on e12's worst
  link (``scan_in[15]`` to tile 3's ``scan_in[3]``); the reference
  register of the input budget sat 5.0 ps later than e12's. Hold is met:
  +0.6 ps at SS (bank 1's read data into ``u_fill.g_read[1]``), +9.4 ps at
  TT, +0.9 ps at FF.
- electrical (pending): 7 pins over 320 ps at SS, none at TT or FF; the
  worst, ``place15894/A`` at 359.5 ps, is on ``u_fill.g_row[0].word[102]``,
  to which the ECO's hold repair had added ``hold26384``.
- Passed among others: lock, equiv, rtl, gatesim, bench, coverage,
  mutants (the two survivors of odn_ahb as before), routing, drc, lvs,
  ir (VDD 0.847%, VSS 0.859% against 1.6%), levels, goals. Figures: die
  128,510 um2, cell area 5,424.6 um2, wire 551,747 um, power 139.71 mW
  (the eight tiles counted with their own run's 11.74 mW each).

Own checks on e13 (make targets in the clone, bad cases included): scan
shift through all 40 chains of the final netlist passed (1,072 s of
simulation), and its broken-chain case was rejected (2 chains failed);
memory BIST March B through the TAP on the final top
netlist with the tile's routed netlist in all eight places passed all
eight banks (1,588 s), and its stuck-cell case failed bank 5 alone; the
four-state reset simulation of the final netlists passed 9 of 9. The
measurements (``make -k NUM_CORES=2 top-measure``): utilization 75.08%,
SLVT 0%, keep-out 0 cells and 0 shapes, clocks (core_clk skew 328.2 ps at
SS and 206.9 ps at FF counting the tiles' registers) and IR (top VDD
1.261%, VSS 1.305% at 1.25 times the workload's power; both levels added
1.759% and 1.844%) passed; each of their bad cases was rejected
(``make top-measure-bad``). Flat timing failed: at SS setup -181.5 ps
(across the boundary, the scan input into tile 3) and hold -30.5 ps,
across the boundary +18.4 ps; at FF setup +24.9 ps and hold -21.6 ps,
across the boundary. That FF path was read: ``scan_in[7]`` into a scan
flop of tile 1, whose input delay counts from a mean arrival of 350.3 ps
in the flat design, where the tiles' registers are among those counted,
while the capturing flop's clock arrives at 480.3 ps; sign-off, which
times the top on the tile's Liberty view, puts the top's mean at
392.9 ps at FF and meets hold there.

Trial e14: slew repaired 20% below the limit after the ECO's hold repair
------------------------------------------------------------------------

e13's second slew pass changed no cell, so trial e14 (a clone of commit
8360cc3 with e13's build folders, the ECO and final stages redone on eight
threads) gave that pass ``-slew_margin 20`` (224 ps against the flow's
280 ps). The pass found 249 violations and inserted 231 buffers in 220 nets
(37 cells resized); the repair ended at setup -146.6 ps, hold -1.2 ps and 2
slew violations on placement estimates, and after routing again its own
extraction gave setup -182.5 ps, hold -4.2 ps and 67 pins over 280 ps
(e13: -159.7 ps, +0.6 ps, 42). Sign-off (``--only electrical,slack,clocks``,
its own output folder): 24 pins over 320 ps at SS (worst 419.8 ps at
``place15828/A``) and 2 at TT, setup -186.9 ps at SS, hold -4.2 ps at SS
(bank 1's read data into ``u_fill.g_read[1]``) and -2.9 ps at FF. Every
figure is worse than e13's: the more the repair changes before routing
again, the more the new routes depart from the nets' estimates. The margin
is not in the flow; the ECO stage stays as in commit 8360cc3.

The slack pending row covered every slack item (``odn_top:slack:*``), so a
hold miss such as e14's would have been shown as open instead of failing.
It is split into rows for setup and for output setup alone; ``signoff run
--only slack`` on e13 with the split rows gave OPEN, both rows matched.

Build e15: slew repaired again on the ECO stage's routes
--------------------------------------------------------

The ECO stage times the nets that it changes on placement estimates and
then routes every net again. A probe session on e13's ECO result, with
that result's own extraction, listed 42 pins over the flow's 280 ps;
``repair_design`` on it inserted 8 buffers and resized one cell, which
cleared all seven of sign-off's slew misses (the two nets
``u_fill.g_row[0].word[102]``, driven by an INVx2 across 104 um to a
BUFx5, a hold buffer and a flop, and ``_06107_``, a scan flop's QN).
The 18 pins left over 280 ps are scan outputs, a clock leaf input and
nets that the repair could not improve; none was over 320 ps.

The flow gets a new stage after the ECO (flow/odn_top/eco_slew.tcl). It
reads the ECO's routed database, extracts it, repairs slew alone, and
routes every net again only if a cell changed; the extraction and the
routing steps are shared with the ECO stage (flow/odn_top/eco_steps.tcl).
Its first trial stopped with EST-0104 (inconsistent parasitics state),
because the fill cells, which the ECO stage had joined to the supplies,
were taken out after the parasitics were chosen; they are now taken out
before.

Build e15 (a clone with e13's build folders and stamps written for the
new stage, so that only it and the final stage ran, on twelve threads):
the repair changed 9 cells, the router reached 0 violations in 23 passes
(38 minutes), and the stage took 70 minutes in all. The stage's own
figures on its new extraction were setup -162.0 ps, hold +1.2 ps and 26
pins over 280 ps. The ECO stage itself was not run again; e15 uses e13's
ECO result, made by the ECO script before its extraction and routing
steps moved into shared procedures (the same commands; the extraction
procedure gave the stage's figures again on e15's database).

Sign-off, full run with ``--record``: ``SIGNOFF OPEN odn_top (not signed
off): 27 passed; open: slack, electrical``, both open only on their
pending rows.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - e13
     - e15
   * - slew pins over 320 ps, SS / TT / FF
     - 7 / 0 / 0
     - 2 / 2 / 0
   * - worst slew
     - 359.5 ps (``place15894/A``)
     - 345.7 ps (``g_bank[3].u_bank.data[77]$_DFF_P_/D``)
   * - setup, func, SS / TT / FF
     - -163.5 / -27.8 / +49.1 ps
     - -165.9 / -29.8 / +48.0 ps
   * - output setup, func, SS
     - -6.0 ps
     - -4.0 ps
   * - hold, SS / TT / FF
     - +0.6 / +9.4 / +0.9 ps
     - +2.1 / +10.2 / +1.2 ps
   * - port register skew, core_clk, SS
     - 34.3 ps
     - 33.9 ps
   * - IR drop, VDD / VSS (sign-off's)
     - 0.847 / 0.859%
     - 0.850 / 0.863%
   * - cell area, wire, power
     - 5,424.6 um2, 551,747 um, 139.71 mW
     - 5,425.9 um2, 551,431 um, 139.71 mW

The two new misses sit on one net, ``net15468``: a BUFx5 at x = 270 um
drives four bank write-data registers (banks 2, 3, 6 and 7) up to x =
405 um through 40.9 fF of wire, 113.8 ps of it between the driver's pin
and the far loads. The extraction of e13's first route gave this net
37.4 fF and no miss; the second full route changed it, so the stage fixes
the misses that it sees and the new routes leave others elsewhere.

runs/odn_top_routed.png is now e15's routed top (``make top-images``).

Own checks on e15, bad cases included: scan shift through all 40 chains
of the final netlist passed (1,131 s of simulation), and the broken-chain
case was rejected (2 chains failed); memory BIST March B through the TAP
on the final top netlist with the tile's routed netlist in all eight
places passed all eight banks (1,404 s), and the stuck-cell case failed
bank 5 alone; the four-state reset simulation of the final netlists
passed 9 of 9; utilization 75.08%, SLVT 0%, keep-out and IR (top VDD 1.266%, VSS
1.310% at 1.25 times the workload's power; both levels 1.764% and
1.849%) passed, and each of the measurements' bad cases was rejected;
flat timing failed as on e13 (SS setup -180.6 ps, hold -28.5 ps; FF hold
-24.0 ps).

Trial e15b: the slew stage run a second time
--------------------------------------------

The stage was run again on e15's result (seven threads, outside the
stamps). The repair changed 4 cells; after routing again its own figures
were setup -161.7 ps, hold -0.5 ps and 19 pins over 280 ps, none over
320 ps but a scan output. Sign-off (``--only electrical,slack,clocks``,
its own output folder): slew met at every corner (worst 318.6 ps at SS,
a clock leaf buffer's input), clocks pass, setup as before (pending), and
hold -0.5 ps at SS in all three modes, on bank 1's read data into
``u_fill.g_read[1].word[120]``, a failure that no pending row covers.
That path was sign-off's worst hold path at SS in e13 (+0.6 ps) and e15
(+2.1 ps) too. On the flow's own figures the worst hold was +10.0 ps after
the ECO's repair and +0.6 ps after it routed again (e13); the slew
stage's routes moved it to +1.2 ps (e15) and -0.5 ps (e15b). Every full
route moves the bank's clock and the read registers' gated clock, and the
ECO's 10 ps margin does not hold across it on this path. A second pass is
not in the flow: it trades the slew misses for a hold miss and adds 70
minutes to the top's build.

Trials: routing only the changed nets again
-------------------------------------------

A full route after a small repair moves long nets and hold paths that the
repair never touched, so two trials routed again only the nets of the
changed cells, after global_route -end_incremental, on twelve threads.

- e16t, on e15b's routes: hold repair at a 5 ps margin put in 5 buffers,
  and the wires of their 10 nets were taken out. The detailed router
  stopped 2 minutes in with ``[ERROR DRT-1231] Pin
  u_fill.g_bus\[6\].word\[15\]$_DFF_P_/SE does not have access point``, a
  pin whose net was not touched. With that net taken out too, a second
  detailed_route ran 64 passes at 133 violations (metal spacing and shorts
  between clock nets and the rails, far from every change) and ended there
  after 1,736 s. The flow's figures after it were setup -161.9 ps, hold
  +1.8 ps and the same 19 pins over 280 ps. drt::check_drc on the written
  database, in a box around the first of those markers, found none. Not
  run through sign-off and not kept.
- e16 with the stage rewritten to take out the nets of the changed cells
  and of every cell within 1 um of them, to avoid DRT-1231: 11 changed
  cells gave 3,044 nets, among them a bank's nets and clock nets, and the
  router reported unvisited pins on clock nets and stopped with a
  segmentation fault. With blocks and the neighbours' clock nets left out,
  454 nets were taken out, and the router counted 334,832 violations at
  20% of its first pass and 548,368 at 30%, as when the ECO stage first
  took out only its changed nets (506,310 at 30%). The run was stopped.

This router routes around the old wires only for a handful of nets, so
the stages keep routing every net again, and the slew stage runs twice
instead, the second time with a 5 ps hold margin for the path that moved
in e15b.

Build e16: the slew stage twice, the second with a hold margin
---------------------------------------------------------------

The slew stage now runs twice (flow/odn_top/top.mk): the first run on the
ECO's routes as before, the second on the first one's routes, with hold
repaired at a 5 ps margin after the slew repair (``repair_timing -hold``;
the first run's margin is 0). In e15's run of the stage the flow's worst
hold after the slew repair was +0.6 ps, so the hold repair at a margin of
0 would have changed nothing there, and e15's result stands for the first
run; that was reasoned from the log, not run again.

Build e16 is a copy of e15 in which the first run's stamp was written
for the new settings, so only the second run and the final stage ran, on
twelve threads. The second run found 15 slew violations and inserted 4
buffers, and 7 hold endpoints under 5 ps, for which it inserted 5
buffers; hold on the flow's figures went from +1.2 to +5.6 ps before
routing and ended at +1.5 ps after it. The router reached 0 violations
in 46 minutes, and the run took 49 minutes in all. As in e15, the ECO
stage is e13's result.

Sign-off, full run with ``--record``: ``SIGNOFF FAIL odn_top (not signed
off): 27 passed; failed: electrical; open: slack``. Electrical failed only
because nothing failed under its pending row any more; with that row
removed, ``signoff run --only electrical,slack`` (its own output folder)
gave electrical passed and slack open on the scan-link rows. Every other
check passed, drc, lvs, routing, clocks, ir, equiv, gatesim, bench and
mutants among them.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - e15
     - e16
   * - pins over 320 ps slew, SS / TT
     - 2 / 2
     - 0 / 0 (worst 312.7 ps, a clock leaf buffer's input, at SS)
   * - setup, func, SS / TT / FF
     - -165.9 / -29.8 / +48.0 ps
     - -167.5 / -31.5 / +46.1 ps
   * - output setup, func, SS
     - -4.0 ps
     - -9.3 ps
   * - hold, SS / TT / FF
     - +2.1 / +10.2 / +1.2 ps
     - +2.5 / +9.8 / +1.5 ps
   * - port register skew, core_clk, SS
     - 33.9 ps
     - 34.9 ps
   * - IR drop (sign-off's)
     - 0.863%
     - 0.864%
   * - cell area, wire, power
     - 5,425.9 um2, 551,431 um, 139.71 mW
     - 5,427.1 um2, 551,348 um, 139.71 mW

The worst hold path at SS is again bank 1's read data into
``u_fill.g_read[1]`` (rd_out[113], +2.5 ps). The slack row's setup and
output-setup figures on the scan links moved by 1.6 and 5.3 ps with the
new routes; they stay on their pending rows. runs/signoff.csv now holds
e16's top figures, and runs/odn_top_routed.png is e16's routed top.

Own checks on e16, bad cases included: scan shift through all 40 chains
passed (1,266 s), and the broken-chain case was rejected (2 chains
failed); memory BIST March B through the TAP on the final top
netlist passed all eight banks (1,672 s), and the stuck-cell case failed
bank 5 alone; four-state 9 of 9; utilization 75.08%, SLVT 0%, keep-out,
clocks and IR (top VDD 1.267%, VSS 1.312%; both levels 1.765% and 1.851%
at 1.25 times the workload's power) passed, and every measurement's bad
case was rejected.

Flat timing, with the check now judging paths between registers and
macros and reporting port paths apart (scripts/measure_flat.tcl):

.. list-table::
   :header-rows: 1

   * - figure (flat)
     - e15
     - e16
   * - setup between registers, SS / FF
     - -10.6 / +352.9 ps
     - -6.5 / +353.9 ps
   * - hold between registers, SS / FF
     - +2.1 / +0.2 ps
     - +2.5 / +0.2 ps
   * - port inputs, setup / hold, SS
     - -180.6 / -28.5 ps
     - -183.7 / -29.7 ps
   * - port inputs, hold, FF
     - -24.0 ps
     - -24.8 ps

The setup miss between registers is ``tile_reset_n`` at the top into
tile 0's reset register, across the tile's ``core_rst_n`` pin. Sign-off's
timing of the same path on e15b's database, with the tile's Liberty view,
gives +37.4 ps: the view's setup at that pin is 107.5 ps of credit, while
the flat path spends 208 ps inside the tile (a BUFx2 hold buffer at the
pin takes 109 ps with the top's 132 ps input slew) against a tile clock
250 ps behind its pin. The view is about 48 ps optimistic on this pin at
SS, which only flat timing shows. Its setup and hold constraints are
scalars (``setup_rising`` -107.5 ps at ``core_rst_n`` in
odn_tile_slow.lib), taken at the input slew of the session in which the
views are written (no driving cell, flow/views.tcl, so an ideal edge),
while the top drives the pin with 132 ps. Writing the views with the
top's input slews on the data pins, and building the top again on them,
is the fix that this points to; it was not tried.

A probe wrote the tile's slow view again in sessions of their own, with
the views' constraints and ``set_input_transition`` on every data input
(not kept). At 0 ps it equalled the flow's view. At 130 ps the setup
constraint of ``core_rst_n`` went from -107.5 to -71.6 ps and its hold
constraint from 147.5 to 111.7 ps; over all 274 constrained inputs setup
grew by 20.4 to 35.9 ps and hold fell by 18.7 to 36.7 ps. A view written
at one slew is thus optimistic in setup and pessimistic in hold for every
pin that the top drives slower, and a view for each bound would be
needed, since the constraints are scalars.

Tile views bounded on input slew (commit 80e5254)
-------------------------------------------------

flow/views.tcl now writes each corner's model twice in its session: with
an ideal edge on the data inputs, and with ``set_input_transition`` of
150 ps on them (``VIEWS_INPUT_SLEW`` in the Makefile). The view takes its
hold constraints from the first and everything else from the second, and
writes ``max_transition : 150`` into each of the 274 data inputs, so that
the top's repair and sign-off's slew check keep every tile input at or
under the slew at which the view's setup was taken. A view so written is
pessimistic on both sides for any input slew up to 150 ps. The clock
input keeps an ideal edge.

The 150 ps comes from the slews that e15b's routed top drives into the
tiles (sign-off's SS parasitics and constraints, all 2,192 tile data
inputs, probe not kept): at SS 10 pins between 200 and 249 ps, 87 between
150 and 200, 275 between 100 and 150 and the rest under 100; at TT 14 and
at FF 12 over 150 ps, all on the scan inputs of tiles 3 and 7 and a few
fill and configuration inputs of tile 3. A limit of 150 ps keeps the
setup pessimism to about 20 to 40 ps and asks the top to buffer the 97
inputs above it.

Written on e16's tile, the new slow view differs from the old only in its
548 setup values and the 274 limits. Sign-off's SS timing of e15b's top,
read once with each view (probe, not kept):

.. list-table::
   :header-rows: 1

   * - tile inputs at SS
     - present view
     - view at 150 ps
   * - worst setup slack
     - -163.1 ps (tile 3 ``scan_in[2]``)
     - -202.8 ps (the same)
   * - inputs with negative setup slack
     - 6, all scan inputs of tiles 3 and 7
     - 11: 10 scan inputs of tiles 2, 3, 6 and 7, and tile 0's
       ``core_rst_n`` at -2.4 ps
   * - ``core_rst_n`` of tile 0
     - +37.4 ps
     - -2.4 ps
   * - pins over their slew limit
     - none at tile inputs
     - 97

Flat timing gave -10.6 ps on that path of e15 (-6.5 ps on e16), so the new
view still reads about 4 to 8 ps better than flat timing there; the rest
is the tile's own clock and derating seen flat. The top is built again on
the new views in the flow's run of commit 80e5254.

Sign-off of e16 on the bounded views (probe, not kept): a copy of the
checkout with e16's top and the tile views of the run of commit 80e5254,
``signoff run signoff/odn_top.toml --only electrical,slack -j 2`` with its
own output folder. Sign-off reads the views' ``max_transition``:
electrical fails on 98 tile inputs at SS (worst tile 3's
``fill_a_data[7]``, 248.4 ps against 150 ps), 13 at TT and 11 at FF, in
each mode. Setup at SS is -207.2 ps (tile 3's ``scan_in[2]``) on 13
endpoints. Eleven of them are scan links; the other two, which the pending
row for setup also matches because it names the whole item, are tile 0's
``core_rst_n`` at -3.0 ps and ``u_fill.g_row[0].word[122]`` at -2.1 ps.
Hold is +1.5 ps at FF, as before. So e16 does not meet the views that the
flow now writes; the run of commit 80e5254 builds the top on them.

A second probe, on e16's routed database with the new views in the flow's
own ECO session (its extraction, the flow's SDC): repair_design found 111
pins over a limit and inserted 101 buffers; with the scan links set false
in that session alone, ``repair_timing -setup -setup_margin 10`` found 8
endpoints below 10 ps (worst ``g_bank[6].u_bank.data[87]`` at -22.4 ps on
the flow's SDC, tile 0's ``core_rst_n`` at -3.0 ps) and met them all
(worst +10.7 ps) in 18 moves: 4 buffers removed, 3 inserted, 5 cells
resized. Nothing was routed again. In the flow's own ECO stage the scan
links stay in, and repair_timing spends its moves on them first.

Build e17: ``make signoff`` on the bounded views (in progress)
--------------------------------------------------------------

``make signoff NUM_CORES=12 TILE_NUM_CORES=7`` in a fresh clone of commit
80e5254 under /var/cache, with an environment empty but for PATH, HOME (an
empty folder), FLOW_HOME, PDK_ROOT and PYTHON_EXE, started 2026-12-27
05:05 UTC. Its build folder held the tile's build from release 1.0's clone
(runs/release_1_0.rst): no input of a tile stage has changed since that
release's commit, and the stamps of all seven tile stages, computed in the
new clone, equalled release 1.0's, so make redid none of them. The tile
views were written again (162 s; the three Liberty files equal to those of
the probe above), the tile signed off (SIGNOFF PASS odn_tile, 1,834 s) and
its chains shifted (258 s), and the top was built from synthesis on the
new views.

Flow figures at SS in func (each stage's own check):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - placement
     - -124.1
     - +20.6
     - 22 slew violations repaired with 30 buffers
   * - clock tree
     - -186.1
     - +10.2
     - worst endpoints the scan links; tile 0's ``core_rst_n`` +6.5
   * - global route, after repair
     - -192.7
     - -26.9
     - no overflow; tile 0's ``core_rst_n`` -83.0
   * - detailed route
     -
     -
     - 0 violations, 07:50 UTC

At global route the path into tile 0's ``core_rst_n`` starts at
``tile_reset_n$_DFF_P_``, clocked at 971.3 ps, 100.6 ps after the 855
ungated registers' mean (870.7 ps on the global route's parasitics). Its
leaf, ``clkbuf_leaf_64_core_clk_regs_split``, hangs on
``clkbuf_3_5_0_core_clk_regs`` (a BUFx8 driving 74.9 fF, 154 ps of slew,
nine leaves), and reaches its flops 150.7 ps later, wire included. Nine
ungated leaves of that branch (52, 52_split, 54, 55, 64, 64_split, 65, 66,
67_split; 56 flops) are 64 to 163 ps after the mean, and nine more (15,
16, 17, 25, 59 to 62, 68) 35 to 38 ps after it; the balancing step
(flow/odn_top/grt_balance.tcl) moves only the gated groups. The same flop
was clocked at 972.3 ps in e16's global route and at 859 ps in e15's flat
timing: the path has carried this lateness in every build, and the views
written at an ideal edge hid the miss that it leaves. A probe on e17's
global route (not kept) resized ``clkbuf_3_5_0_core_clk_regs`` to
BUFx12f, BUFx16f and BUFx24 in turn: the latest flop went from +163.0 to
+128.9, +125.5 and +126.6 ps, and 55 flops stayed over +60 ps, so the
lateness lies mostly in the leaves' own wires, which the clock stage's
split and move steps (flow/odn_top/clock.tcl) lengthen after the tree
builder has balanced the tree.

At 08:37 UTC, with the top in its ECO stage, the run was stopped, the
clone fast-forwarded to commit 6ff4e63 (the ECO and slew stages' steps for
the tile views' bounds; no input of an earlier stage changed: the stamps
of the top's stages up to detailed routing and of every tile stage equal
those of the run) and ``make signoff`` started again with the same
arguments at 08:37. The ECO stage then ran from its start. Its repair
buffered 4 tile inputs over 127.5 ps; the setup repair at 10 ps without
the scan links found 49 endpoints under 10 ps and left the worst, tile 0's
``core_rst_n`` at -17.0 ps on the flow's figures, where it was (82 cells
resized, 8 buffers inserted, 3 cells cloned): sizing and buffering do not
reach a launch clock that is 100 ps late. The fix that this points to is in
the register tree (the branch under ``clkbuf_3_5_0_core_clk_regs``), and
it needs a build from the clock tree stage; no such build was run (the probes and the prototype below built nothing past the clock tree stage).

Two probes toward the late branch, neither kept. On e17's global route,
hanging each late leaf one level higher (on its parent's input net) put
the leaves of ``clkbuf_3_7_0`` and ``clkbuf_3_6_0`` 29 to 38 ps early but
those of ``clkbuf_3_5_0`` 30 to 60 ps later than before, and raised the
count of flops over +60 ps from 56 to 171 after a fresh global route; a
greedy version that kept a move only if no other leaf got later kept none,
and a fresh global route alone moved the latest leaf from +163.0 to
+100.7 ps, so these leaves' arrivals follow their routes by tens of ps. On
e16's routes in the slew stage's session, moving ``tile_reset_n``'s clock
pin to the nearest leaf within 15 ps of the mean chose a leaf 118.3 um
away, and the repair after that edit stopped with EST-0104 (inconsistent
parasitics state). A fix belongs in the clock stage, before routing.

The restarted ECO stage routed to 0 violations and ended at 09:39 UTC with
setup -152.7 ps, hold +0.7 ps and 27 pins over the flow's slew limit on its
own figures. A probe on its database (the stage's own extraction and
session steps, not kept) read, with the scan links set false for setup,
-68.0 ps at tile 3's ``cfg_schedule[1]`` and -18.6 to -52.6 ps on eleven
data registers of banks 3, 6 and 7, where the repair before routing had
left every such path at +10 ps or more on placement estimates for the
changed nets: routing every net again moves these paths by tens of ps.
The two slew stages repair setup at the same margin on the extraction of
the last routes. The first slew stage began at 09:39 UTC. On its extraction it buffered
one more tile input, and its setup repair at 10 ps without the scan links
took the worst of 61 endpoints from -68.0 to -17.1 ps and could not meet
the rest (RSZ-0062); it then repaired hold and routed again. The slew
stages had not ended when this record was written.

A prototype of that fix, not committed, was run only through the clock
tree stage (``do-cts`` on e17's placement, three threads, judged on
placement estimates): instead of a buffer of its own on the first leaf's
input net, a split group joins the nearest other leaf of the same clock
gate, or of the ungated tree, within 30 um of its centre. The ungated leaves that had been late (65, 66, 64_split) came
within 40 ps of the mean, but the latest register went from +103.9 to
+194.5 ps, on three gated leaves of bank 6 (one grown to 42 registers),
and registers over +60 ps went from 568 to 669. It also joined one
register of the macro tree's leaf to a leaf of the register tree and
another the other way. A second version, limited to the same tree, to
20 um and to groups under a quarter of the leaf they join, joined 15
groups, single registers of gated trees in the five lines read, and none
of the late ungated groups, which the quarter limit kept out (its database
holds 49 split buffers against e17's 64); the probe of its database gave
the same figures as e17's own to the tenth of a ps, so that version
changes nothing that matters here. A third, which lets a group join a leaf
of at least its own size within 20 um on the same tree, joined 47 groups
and split 17: leaves 65 and 66 stayed +73.3 and +77.2 ps late (e17:
+77.2 and +74.1), since the group of leaf 64 joined leaf 66 on the same
late parent, and the latest register was +105.5 ps (e17: +103.9). On
placement estimates, then, the branch's lateness does not come from the
split buffers alone; its cause is not yet found.

The launch flop itself is the lever that the repairs lacked:
``tile_reset_n$_DFF_P_`` is an SDFHx1 (RVT), and the scan flops are in the
flow's dont-use list, so no repair could size it or change its threshold.
A probe on the ECO stage's routed database (its own extraction, the scan
links set false for setup, not kept), with the reset path at -17.1 ps for
tile 0 and -12.9 ps for tile 4, replaced the flop by hand: SDFHx2 (RVT)
gave -11.0 and -6.9 ps, SDFHx4 (RVT) +14.8 and +18.9 ps, SDFHx1 (LVT)
+10.8 and +15.0 ps. With the SDFH cells taken off the dont-use list for
the session, ``repair_timing -setup -setup_margin 10 -skip_pin_swap
-skip_buffer_removal`` started from -68.0 ps on 61 endpoints, resized 42
cells (15 up, 27 threshold swaps, the flop to SDFHx1 LVT among them) and
left tile 0's ``core_rst_n`` at +10.8 ps, tile 4's at +15.0 ps and every
endpoint but the scan links at +1.6 ps or more; hold stayed at +0.7 ps.
The slew stages' setup repair now may size a scan flop or change its
threshold (flow/odn_top/eco_slew.tcl); the ECO stage is unchanged, so its
result stands. At 11:06 UTC the run was stopped in its first slew stage,
the clone fast-forwarded to that commit and ``make signoff`` started again
with the same arguments.

The first slew stage on that commit repaired setup without the scan links
from -68.0 to +1.6 ps (27 cells resized, the reset flop to LVT among
them) and routed again; the second read on those routes -57.5 ps at bank
3's write data register 127 (from ``u_mbist.bank_data_one``), -37.0 ps
at tile 3's ``cfg_schedule[1]``, -26.5 and -18.0 ps at banks 7 and 6's
bit 127, and tile 0's and tile 4's ``core_rst_n`` at +8.4 and +15.5 ps.
Read on the first slew stage's database (probe, not kept), bit 127 runs
from one AOI21 near the spine's west end through BUFx6f (x = 35.4 um),
BUFx6f (x = 135.2 um) and BUFx12f to the eight banks' registers, with
wire delays of 36.6, 87.9 and 82.4 ps and 268.1 ps of slew at the last
buffer's input and 250.8 ps at bank 3's register, under the flow's
280 ps limit; the repair could not rebuffer these nets (RSZ-0075,
``makeBufferedNet failed``). On those routes 743 input pins were over
200 ps and 102 over 250 ps. repair_design with a 200 ps limit in the
same session put 412 buffers on 388 nets and left 3 pins over 200 ps;
the three bank registers then timed at +131.9, +162.9 and +145.3 ps and
tile 3's ``cfg_schedule[1]`` at -34.6 ps (changed nets on placement
estimates), with hold at -18.7 ps before any hold repair. The slew
stages now repair slew to 200 ps before their setup repair. At 12:32 UTC
the run was stopped in its second slew stage's detailed routing, the
clone fast-forwarded to that commit, and ``make signoff`` started again
with the same arguments; both slew stages run again.

That change was taken out again (the slew stages are as at commit
e2cab65): it was judged on placement estimates for the changed nets, and
the routes disagreed. The first slew stage with it put 418 buffers on 397
nets; the detailed router then stayed at 56 to 93 violations (45 M5
spacing) for about 15 passes before it reached 0, and on its routes the
second stage read setup -154.8 ps without the scan links (bank 6's write
data register 105, from ``u_mbist.active``), with 36 endpoints under
0 ps, among them the banks' bits 105 and 127 (-52.2 to -106.0 ps), 18
words of ``u_fill.g_row[0]`` from ``u_seq.read_slot[3]`` (-72.3 ps at
worst) and tile 3's ``cfg_schedule[1]`` (-39.5 ps), and 17 pins over the
flow's 280 ps (worst 383.0 ps). Without the change the same stage had
read -57.5 ps there. The run was stopped at 13:54 UTC in the second slew
stage. The first slew stage's database of the 11:06 UTC run, made on
commit e2cab65 with the same inputs as the flow now committed (its stamp
equal), was put back as that stage's result, and ``make signoff`` started
again from the second slew stage.

The second slew stage, from 13:55 UTC on that database, gave the same
figures as on its first start: on the first slew stage's routes, setup
-146.8 ps with the scan links and -57.5 ps without them (bank 3's write
data register 127), hold +0.5 ps, 21 pins over the flow's 280 ps; its
setup repair at 10 ps without the links reached +4.9 ps (43 cells
resized, one buffer, one clone), and hold repair at 5 ps put in 18
buffers. The router then stayed at 56 violations for several passes, as
in the trial above, and reached 0 at 14:52 UTC. On its routes the stage
read setup -147.5 ps with the links, hold -0.2 ps and 20 pins over the
flow's limit. A probe of that database (its own extraction, scan links
set false for setup, not kept) read two endpoints besides the scan links
under 0 ps at SS, bank 3's write data register 127 at -32.9 ps and bank
7's at -1.6 ps (both from ``u_mbist.bank_data_one``), every other one at
+2.3 ps or more, tile 0's ``core_rst_n`` no longer among those under
10 ps, and hold -0.2 ps on ``u_wrport.beat_1[257]``'s scan input, the one
endpoint under 0 ps.

The final stage ended at 15:09 UTC and the top's build took 4,508 s in
this last start. The scan shift, memory BIST and four-state simulations of
the final netlist did not compile: the first slew stage had named the
buffer that it put at a tile input ``5_5_eco_slew_tile_input_029912`` and
its net ``5_5_eco_slew_tile_input_net_029898`` (the stage's log stem as
the tag), and the netlist writer left these names, which begin with a
digit, unescaped (6_final.v line 90251, "Invalid port connection
expression"). The names now begin with ``tile_input_`` whatever the tag
(flow/odn_top/eco_steps.tcl); no build has run with that change, which
makes the ECO and both slew stages run again.
