# Chaconne-ODN

Chaconne-ODN is the operand distribution network of one tensor core of a
data-center GPU. Eight register banks of 256 x 128 bits hold A and B
fragments, written through a 256-bit valid/ready port. A read sequencer serves
writes and commands in acceptance order and fills eight tiles, each of which
stages four fragment pairs and drives eight dot-product units with 1,024
operand bits per cycle through a transpose and broadcast crossbar. Layout,
format and bank bases are set over AHB-Lite; memory BIST is run through an
IEEE 1149.1 TAP. The block is built in ASAP7 for a 1.125 GHz core clock
(889 ps at SS, 0.63 V, 100 C), with two hardened levels: the tile `odn_tile`,
placed eight times, and the top `odn_top`.

![placement of odn_top: the eight tiles with their own cells, each with its monitor (orange) and keep-out, and the banks (red) in the spine](runs/odn_top_placed_full.png)

The picture is the placement of release 1.0 (runs/release_1_0.rst): the top
is 484.7 x 265.1 um, the tiles (green outlines) are drawn with their own
placed cells (blue), each monitor (orange) in its keep-out (violet), and the
eight banks (red) stand back to back in pairs in the spine.

## Release 1.0

Release 1.0 is the run of runs/release_1_0.rst: `make signoff
NUM_CORES=12 TILE_NUM_CORES=7` and then `make handoff` on a fresh clone of
commit 2f8a027, fast-forwarded to commit 38e2091 (pending list, memory
BIST check and records only) before the top's sign-off, started 2026-12-26
00:32 UTC. Every figure in this README without another run named comes from
that run.

- `odn_tile`: **SIGNOFF PASS** (29 checks passed). The routed tile is equal
  to that of build e5, whose full sign-off had passed before.
- `odn_top`: **SIGNOFF FAIL** (24 checks passed; failed: routing, drc,
  lvs, electrical; open: slack, record). The top is not signed off.

Open at the top in release 1.0 (the later builds below fixed routing, drc,
lvs and record):

- routing and drc: 32,210 rule breaks in sign-off's routing check (22,319
  M2 minimum areas first) and 26,676 in its drc, because the ECO stage
  wrote the routed database after an extraction that drops the router's
  patch shapes. The stage now writes it first (commit 65d6d25), which has
  not been run. 39 'M5 may not bend' breaks at the south die edge are not
  yet explained.
- lvs: 7 M2 shapes of the database missing from the GDS, and one short
  joining VSS with `op_a[123]`, `op_a[1056]` and `op_a[1212]`; cause not
  found.
- electrical: 3 pins over the 320 ps slew limit at SS (worst 349.1 ps).
- slack: setup -114.3 ps at SS on 15 endpoints in func and mbist, the scan
  inputs of the far tiles 3 and 7, and -17.6 ps on tile 7's scan output
  `scan_out[30]`. Hold is met at every corner (+0.07 ps at FF). The scan
  ports carry data only in shift (10 ns, met with 4.7 ns to spare); the
  40% budget that they are given in func and mbist asks more than the
  customer's targets (scan shift at 100 MHz).
- record: runs/signoff.csv still holds the top's figures of the build of
  commit 2dc8df6; the release run was not recorded with `--record`.

RTL freeze is declared at commit a62e504 (Chaconne-ODN specification, RTL
freeze): from then on an RTL change needs a reason from a report, a review
or a failing test. The top's RTL changed at commit d031349 for three faults
of the configuration load and of the memory BIST control crossing, each
shown by a bench case or a proof that fails without the change (same
section; runs/rtl_mend.rst). Every layout figure in this README, release
1.0's and those of the builds after it, is of the RTL before that change.
The mended RTL's top has been laid out and signed off twice, in builds e18
and e19, and fails both times (Build e18 and Build e19, below).

## Targets and results

Release 1.0 (runs/release_1_0.rst) unless another run is named; the
commit of each run is given in its record.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile: setup WNS in func and shift, hold at FF | 889 ps met, hold met | setup +0.6 ps (func), +140.5 ps (shift); hold +2.8 ps at FF, +20.7 ps at SS | `signoff run` in `make signoff` |
| core clock at SS, top: setup WNS in func, mbist and shift, hold at SS, TT and FF | 889 ps met, hold met | setup -114.3 ps at SS in func and mbist (scan inputs of tiles 3 and 7), +4,722 ps in shift; +52.4 ps at TT, +129.8 ps at FF; hold +11.4 / +4.5 / +0.07 ps at SS / TT / FF | `signoff run` in `make signoff` |
| tile operand bits per cycle (lowest tile, sustained workload) | 1,024 | 1,024 at both levels | sign-off's bench |
| line and branch coverage, tile and top | 90% | tile 100% and 100%, top 99.25% and 96.09% on the mended RTL (run "RTL mend, bench and proofs"; both levels measured the same in the CI rehearsal of commit d031349) | sign-off's coverage, in CI since commit d2af58e |
| mutants caught (all, control), tile and top | 85%, 70% | tile 100%, 95% in release 1.0 and 100%, 90% in the CI rehearsal of commit d031349 (the `frame_last` mutant is proved equivalent or survives with the machine's load); top 100%, 90% on the mended RTL, mutants 98 and 100 of `odn_ahb` surviving the bench and caught by `make snapshot-proof-bad` (run "RTL mend, bench and proofs"; doc/verification.rst, Mutants) | sign-off's mutants |
| tile die area, utilization as the specification defines it | at most 10,150 um2, 52% (the script allows 2 points) | 9,934.9 um2, 53.99% | sign-off, `make tile-measure-utilization` |
| top die area, utilization | at most 131,000 um2 | 128,514.4 um2; 75.05% with tiles and banks, standard cells 14.75% of the core | sign-off, `make top-measure-utilization` |
| SLVT share of cells | at most 28% at each level | 0% at both (tile 32,334 cells, top 40,003) | `make tile-measure-slvt`, `make top-measure-slvt` |
| monitor keep-out: cells, and shapes below M7 | none | 0 and 0 in the tile, 0 and 0 in the 8 boxes at the top | `make tile-measure-keepout`, `make top-measure-keepout` |
| static IR drop at 1.25 times the workload's power, tile fed at the top's M8 landings, drops of both levels added | 3% per rail, everywhere, around the keep-out included | tile VDD 0.498%, VSS 0.539% (the worst of each within 5 um of the keep-out); top VDD 1.309%, VSS 1.201%; both levels added VDD 1.807%, VSS 1.740% | `make tile-measure-ir`, `make top-measure-ir`; maps below |
| clock insertion delay and skew, func | figures only | tile core_clk SS 246.1 to 326.9 ps (skew 80.9 ps), FF 130.9 to 180.1 ps (49.2 ps); top at SS: core_clk 541.7 to 829.6 ps counting the tiles' registers (skew 287.9 ps; sign-off's skew among the top's own registers 116.3 ps), tile clock pins 299.4 to 411.8 ps, bank clock pins 560.7 to 724.6 ps, hclk 157.9 to 218.0 ps (60.1 ps), tck 135.8 to 159.5 ps (23.7 ps). FF: core_clk 311.3 to 473.4 ps (162.1 ps), hclk 42.6 ps, tck 14.4 ps skew. In the release run the top's script failed on a report line it did not know (`internal clock latency`) after its SS figures; the FF figures come from the script of commit d2287b5, which reads that line, run on the release build after it | `make tile-measure-clocks`, `make top-measure-clocks` |
| flat timing across the hierarchy, func | met between registers and macros; port paths reported | release 1.0 (all paths): SS setup -139.5 ps, hold -42.0 ps; FF hold -20.6 ps. Build e16 (between registers and macros): SS setup -6.5 ps (`tile_reset_n` into tile 0), hold +2.5 ps; FF setup +353.9 ps, hold +0.2 ps; port inputs SS setup -183.7 ps, hold -29.7 ps, FF hold -24.8 ps | `make top-measure-flat` |
| scan chains | at most 1,500 flops, one clock each | 40 chains: 32 through the tiles (1,415 to 1,416 flops), 7 of 981 on core_clk and 1 of 284 on hclk at the top | flows' chain reports |
| scan shift through every chain, final netlists | all pass | tile 4 of 4, top 40 of 40 (32 through the tiles); each level's broken-chain case rejected | `make scan-shift-tile`, `make scan-shift-top` and their bad cases |
| MBIST March B on all eight banks through the TAP, final top netlist with the tiles' routed netlists | all pass | 8 of 8 banks passed (1,517 s in Icarus); the stuck-cell case (tiles from the RTL) fails bank 5 alone | `make mbist-netlist`, `make mbist-netlist-bad` |
| four-state reset simulation, final netlists | no unknown control output | tile 5 of 5, top 9 of 9 with `tck` running and stopped; the bad case rejected | `make fourstate-netlist` |
| DRC, LVS, routing rules | no class beyond a stock block's, clean, clean | tile: all pass; top in release 1.0: drc 26,676 breaks beyond the stock classes, lvs 7 shapes missing and 1 short, routing 32,210 breaks (patch shapes dropped by the ECO stage, operand pins on supply stubs); top in build e12 after the fixes: all three clean | sign-off's drc, lvs, routing |

After release 1.0 the top was built again in scratch copies of the
working tree (runs/top_after_release.rst). The latest, build e16, is build
e13's database up to the ECO stage followed by the two runs of the slew
stage (flow/odn_top/eco_slew.tcl), which repair slew on the extraction of
the last routes, the second also hold at a 5 ps margin, and route again.
Its placement and tree come from the flow of commit f434991 (build e12),
its global routing to the ECO from that of commit 8360cc3 (build e13),
and its first slew run is build e15's. Its full sign-off with `--record`,
whose figures are in runs/signoff.csv, passed 27 checks and left slack
open on its pending rows; electrical failed only because its pending row
no longer matched a failure, and passed once the row was removed
(`signoff run --only electrical,slack`, its own output folder). With the
present pending list the top is therefore **SIGNOFF OPEN** on one item:

- slack: setup -167.5 ps at SS and -31.5 ps at TT on the far tiles' scan
  inputs in func and mbist, and -9.3 ps on one scan output, all on the
  scan links that the specification's 40% port budget times in modes
  where `scan_en` is 0 (signoff/pending).

Hold is met at every corner (+2.5 ps at SS, +9.8 ps at TT, +1.5 ps at FF),
no pin is over the slew limit (worst 312.7 ps), and routing, drc, lvs,
clocks (the farthest port register 34.9 ps from the mean arrival, against
44.45 ps), IR, equivalence, gate-level simulation, bench and mutants pass.
The own checks on e16 pass (scan shift 40 of 40, memory BIST 8 of 8 banks
on the final netlist, four-state 9 of 9, utilization, SLVT, keep-out,
clocks, IR 1.765% and 1.851% for both levels), except flat timing, and
every bad case is rejected. The flat check now judges paths between
registers and macros and reports port paths apart, since a port's budget
counts from the mean arrival at the top's own registers, which a flat
netlist moves to a tile register. It fails on e16 by -6.5 ps at SS, on
`tile_reset_n` into tile 0's reset register, where the tile's Liberty view
is about 48 ps optimistic (sign-off's hierarchical timing of the same path
gave +37.4 ps on e15b): its constraints are scalars, taken with an ideal
input edge, and the top drives that pin with 132 ps. Hold between
registers is +2.5 ps at SS and +0.2 ps at FF.

Those figures were taken with tile views whose setup and hold constraints
came from an ideal input edge. Since commit 80e5254 each Liberty view takes
its setup constraints at 150 ps on the data inputs, its hold constraints at
an ideal edge, and gives every data input a `max_transition` of 150 ps
(doc/integration.rst, Hand-off views). Read on these views, e16 no longer
meets them: sign-off (`--only electrical,slack`, its own output folder)
finds 98 tile inputs over 150 ps at SS (worst 248.4 ps) and, besides the
scan links, two setup misses at SS, tile 0's `core_rst_n` at -3.0 ps and
one fill word at -2.1 ps, both under the pending setup row, which matches
the whole item (signoff/pending says how its endpoints are read). Since
commit 6ff4e63 the ECO and slew stages buffer each tile input over 85% of
its limit and repair setup at a 10 ps margin with the scan links set false
for setup in that session.

Build e17 is a `make signoff NUM_CORES=12 TILE_NUM_CORES=7` on these views
in a fresh clone, started 2026-12-27 05:05 UTC at commit 80e5254, with the
tile stages taken from release 1.0's clone (their stamps equal, so none was
redone), and restarted four times in the top's ECO and slew stages as the
flow changed under it (runs/top_after_release.rst, Build e17). The tile
signed off each time its sign-off ended (SIGNOFF PASS) and its chains shifted. The
top's run ended its build at 15:09 UTC on the flow of commit e2cab65 (its
ECO stage from commit 6ff4e63, whose ECO inputs are the same):

- The reset path is met. Its launch flop, an SDFHx1 clocked about 100 ps
  after the ungated registers' mean, was out of every repair's reach
  behind the dont-use list; the slew stages' setup repair may now size a
  scan flop or change its threshold (commit e65cabe), and it swapped that
  flop to LVT. Tile 0's `core_rst_n` went from -17.1 ps to +8.4 ps after
  the first slew stage's routes and above +10 ps after the second's (flow
  figures and probes at SS).
- Each full route after a repair still moves paths by tens of ps. On the
  final routes a probe (the stage's own extraction, not kept) reads two
  endpoints besides the scan links under 0 ps at SS: bank 3's write data
  register 127 at -32.9 ps and bank 7's at -1.6 ps, both on one chain of
  buffers that carries bit 127 from the spine's west end to all eight
  banks with 250 to 268 ps of slew, and hold -0.2 ps on one scan input
  (`u_wrport.beat_1[257]`). A repair of slew to 200 ps in the slew stages
  was tried and taken out again: its 418 buffers made the routes worse
  (36 endpoints under 0 ps, worst -154.8 ps).
- The final netlist does not compile in the simulators: the first slew
  stage named a tile input buffer and its net with a leading digit
  (`5_5_eco_slew_tile_input_029912`), which the netlist writer left
  unescaped. Scan shift, memory BIST and four-state simulation of the top
  therefore failed on e17 without running. The names begin with a letter
  since commit 85eb6c0, which no build has run.

e17's sign-off of the top, in that run (its own output folder):
**SIGNOFF FAIL odn_top** (18 passed; failed: gatesim, equiv, rtl,
structure, crossings, power, ir, slack, clocks, electrical, record; lock
not applicable in the clone, which is not a pass). The seven checks that
read the final netlist stopped with yosys's syntax error on the names
above, so they judged nothing. Of the rest:

- slack: hold -0.2 ps at FF on one scan input (`u_wrport.beat_1[257]`),
  a failure; setup -150.1 ps at SS and -2.8 ps at TT on the scan links
  (pending); in mbist at SS also bank 3's and bank 7's write data
  register 127 at -32.9 and -1.6 ps, which the pending row does not
  cover. No scan output misses, so the output setup row is removed.
- electrical: 3 pins over 320 ps at SS (worst 333.3 ps).
- clocks: the port registers' skew is 49.7 ps at SS (limit 44.45 ps,
  `u_wrport.ready_if_accepted`), on a tree built again on the new views.
- drc, lvs, routing, bench, coverage, mutants and the rest passed.

The tile gave SIGNOFF PASS again in the same run. e17's own checks of
the top: utilization, SLVT share, keep-out, clocks and the IR step passed;
flat timing, scan shift, memory BIST and four-state simulation failed
because they could not read the final netlist, and ran nothing
(runs/top_after_release.rst, Build e17).

No `make signoff` from a clean checkout has ended on the present flow:
release 1.0's took 6 h 37 min, and the two slew runs add about two hours
at twelve threads.

Build e18 is a `make signoff NUM_CORES=12 TILE_NUM_CORES=7` of the mended
RTL in a fresh clone with an empty HOME, started 2026-12-28 02:20 UTC at
commit d031349, after the tile's stages had been built from synthesis in
the same clone, and started again from its stamps at 04:41 UTC (commit
e63e7c5: the ECO and slew stages route globally afresh) and at 15:08 UTC
(runs/top_after_release.rst, Build e18 and Build e18, continued). The
tile signed off each time (SIGNOFF PASS odn_tile, 28 checks passed; lock
is not applicable in the clone and passed in the working checkout), and
its chains shifted, 4 of 4. The top's final stage ended at 10:28 UTC. Its
sign-off, the first of the mended RTL: **SIGNOFF FAIL odn_top** (25
passed; failed: slack, clocks, electrical, record):

- slack: setup -161.5 ps at SS in func and mbist on 116 endpoints, 10 of
  them scan links (pending) and 106 not, which the pending row does not
  cover: the write beat clock gates' `wr_valid` enables (-82.8 ps), the
  write beat registers from `wr_data` behind chains of hold buffers
  (-55.9 ps) and the command queue entry gates' `cmd_valid` enables
  (-28.5 ps); output setup -43.2 ps on 4 scan outputs (pending from this
  build: the same port budget as the scan inputs); hold -7.0 ps at SS on
  one bank register's scan input and -5.5 ps at FF on 13 fill register
  data inputs.
- electrical: 11 pins over 320 ps at SS (worst 431.7 ps) and tile scan
  inputs over the views' 150 ps at TT and FF (worst 193 ps).
- clocks: the port registers' skew is 47.9 ps at SS (limit 44.45 ps; the
  command queue's entry registers are early).
- record: 1,038 excepted endpoints against 1,036 recorded before the RTL
  mend.
- equiv, rtl, gatesim, lvs, drc, routing, crossings, power, ir, bench,
  coverage and mutants passed.

e18's own checks of the top: scan shift through every chain, memory BIST
through the TAP on the final netlist and the four-state checks passed;
utilization, SLVT share, keep-out, clocks and IR at 1.25 times power
(VDD 1.186%, VSS 1.168%) passed; flat timing failed on hold (-7.6 ps at SS
and -5.9 ps at FF between registers and macros; setup +29.6 ps at SS).

Each of e18's ECO and slew stages met hold before its route and lost it
in the full route (-6.7 to -7.5 ps), and brought about 30 pins over the
flow's 280 ps slew limit back: those stages do not converge, and the hold
and slew failures above come from there. That is open.

Build e19 (runs/top_after_release.rst, Build e19) builds the top again
from its clock tree stage, with two flow changes that answer e18's setup
misses: clock gates enabled from input ports move to the leaves of their
trees (commit 7f99753; from e18's placement every such enable then met
setup at the clock tree stage on placement parasitics, against -109.4 ps),
and the ECO and slew stages take out hold buffers that a path missing
setup no longer needs (commit 5e524de). On e19's ECO routes no clock gate
enable misses setup any more; the write beat registers from `wr_data`
still did (-41.2 ps at SS, eight hold buffers on the path with 82.3 ps of
hold slack at FF), because the trim judged each buffer by its late delay
and kept them. Since commit 20203bf it judges by the early delay, runs
40 ps above the stage's setup margin and keeps 30 ps of hold; on e19's
ECO database it then took out 146 buffers and the worst endpoint beside
the scan links came to -3.3 ps. Hold still misses after each full route
(-11.3 ps on fill registers after e19's ECO stage). Build e19 ran its ECO and slew stages with the present trim and
ended at 00:21 UTC on 2026-12-29 at commit 58b30b6; `make signoff
NUM_CORES=12 TILE_NUM_CORES=7` then gave (runs/top_after_release.rst,
Build e19, continued): SIGNOFF PASS odn_tile, chains shifted at both
levels, memory BIST through the TAP on the final netlist and four-state
passed, and **SIGNOFF FAIL odn_top** (26 passed; failed: slack,
electrical, record). Setup at SS misses on 11 scan links (pending, worst
-136.6 ps) and on one write beat gate copy's `wr_valid` enable (-0.17 ps,
not covered); one scan output misses output setup (-19.7 ps, pending);
hold misses by -23.3 ps at FF on 4 fill registers' scan inputs; 12 pins
are over 320 ps at SS (worst 433.1 ps); clocks passed; the record check
fails until a run with `--record`. The project's flat timing fails on the
same hold (-23.1 ps at FF). The second slew stage met hold before its
route and lost 28 ps in it, so the ECO and slew stages still do not
converge; a trial of routing only the changed nets failed (same record).
Since commit 4976d13 the ECO and slew stages also buffer the nets that
`repair_design` leaves over the slew limit; no build has run with it.
Sign-off's mutant run leaves survivors 98 and 100 (doc/verification.rst
says what was run on each).

IR maps of each rail at 1.25 times the workload's power, from release 1.0:
runs/odn_tile_ir_VDD.png, runs/odn_tile_ir_VSS.png (the tile, red at 1.0%)
and runs/odn_top_ir_VDD.png, runs/odn_top_ir_VSS.png (the top, red at 2.0%);
runs/release_1_0.rst gives their colour and length scales. The top's power
and IR figures rest on the typical-only bank model and are estimates
(doc/integration.rst, Estimates from the bank model).

Earlier runs and their figures are in runs/runs.rst and the records it
names.

## Hand-off

`make handoff`, run after `make signoff`, writes each level's views for
chip integration to build/handoff with a manifest (MANIFEST.rst): GDS (the
top's with the tile's layout merged, banks and monitors as abstracts), LEF
abstract, Liberty at SS, TT and FF, each from a session with its corner
alone in the functional mode and without driving cells, netlists for
simulation and for LVS, sign-off's SPEF per corner and the SDC of each
mode. The views are built, never committed. doc/integration.rst describes
clocks, resets, budgets, pins, supply, the monitor's alert, scan, the MBIST
procedure and the views. In release 1.0 the target wrote all 25 views
(12 of the tile, 13 of the top) and the manifest in 2 min 42 s; the top's
views carry its open items.

## Building

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, as installed on the
`chip` machine, and the `signoff` command, which is the project's sign-off
tool. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off at both levels, the floorplan check and its bad case, the four-state reset simulation, the proofs of `odn_ahb` control mutants 98 and 100, of the configuration copy, of the configuration snapshot's stability and of the memory BIST control crossing, with their bad cases |
| `make tile-place`, `make top-place` | one level through global placement; every stage keeps a database and is redone only when its inputs' content changes |
| `make fourstate` | four-state reset simulation of both levels in Icarus |
| `make tile-route`, `make tile-final`, `make tile-views`, `make tile-images` | the tile's clock tree and routing, GDS, its views for the top (one Liberty file a corner, each in a session of its own, with setup constraints taken at 150 ps on the data inputs, hold constraints at an ideal edge and a max_transition of 150 ps on every data input) and the layout pictures |
| `make tile-eco` | slew and timing repair on the routed tile; not in the chain, because its detailed route did not finish (runs/tile_eco.rst) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-eco-slew`, `make top-eco-slew-2`, `make top-final`, `make top-images` | the top's clock tree, global and detailed routing, the repair on the routed database (hold, slew and setup on its own extraction, then every wire taken out and the design routed again, globally afresh and in detail), slew repaired again on the extraction of those routes and once more on the new routes with hold at a 5 ps margin, GDS with the tile's layout, and its pictures; `make top-check-test` shows the scan checks reject a bad stitching |
| `make tile-measure`, `make top-measure` and their `-bad` targets | own measurements: utilization, SLVT share, keep-out, clock insertion delay and skew, IR maps at 1.25 times the workload's power; at the top also flat timing across the hierarchy |
| `make fourstate-netlist` | the four-state reset simulation on the final netlists |
| `make signoff` | every level to GDS, `signoff run` on each, then every own check, the tile's beside the top's build; writes a table of steps, times and verdicts to build/signoff_summary.rst. `TILE_NUM_CORES` sets the tile's threads alone (its layout repeats only on the same count). Release 1.0 (`NUM_CORES=12 TILE_NUM_CORES=7`): 6 h 37 min, runs/release_1_0.rst |
| `make handoff` | after `make signoff`: each level's hand-off views in build/handoff (GDS, LEF abstract, Liberty at SS, TT and FF each from a session of its own in the functional mode without driving cells and bounded on input slew as the tile's views are, netlists for simulation and for LVS, sign-off's SPEF per corner, SDC per mode) with a manifest of files, sizes, checksums, databases and commit; the views are never committed |
| `make scan-shift-tile`, `make scan-shift-top`, `make mbist-netlist` | shift through every scan chain of the routed netlists, and March B on all eight banks through the TAP on the top netlist with the tile's routed netlist in all eight places (about 25 minutes); each has a `-bad` target that must be rejected (the memory BIST's with the tiles from the RTL) |

`build/` is where every result goes; it may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | the testbenches of both levels and the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid, clock and ECO scripts |
| `views/` | the droop and thermal monitor's LEF and Liberty |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface manual, integration notes, design review, verification notes |
| `runs/` | run table, run records, layout pictures |
| `scripts/`, `tests/` | own checks and their test inputs |
