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

Open at the top in release 1.0 (later builds fixed routing, drc,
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
section; runs/rtl_mend.rst). Release 1.0 and the table under Targets and
results are of the RTL before that change; the layout of the present RTL
is described next.

## Layout of the present RTL

The last finished layout is build e23 (runs/top_after_release.rst,
Build e23): `make signoff NUM_CORES=12 TILE_NUM_CORES=7` at commit
780920b, started 2026-12-31 14:02 UTC, with an environment empty but for
the tool paths and an empty HOME. The content stamps kept build e22's
tile and its top up to detailed routing (same inputs at 075297a); the top
was built again from its ECO stage on. Every step of `make signoff`
reached its verdict, and the command exits 2 because the top is not
signed off:

- `odn_tile`: **SIGNOFF PASS** (setup +0.58 ps, hold +2.78 ps); its
  chains shift, 4 of 4.
- `odn_top`: **SIGNOFF FAIL** (25 checks passed; failed: slack, clocks,
  electrical, record). These are misses, and no limit was eased:
  - hold: -21.8 ps at FF on 9 endpoints, -2.9 ps at TT and -0.33 ps at SS
    on one each, in every mode, at fill registers' SI and D pins (worst
    `u_fill.g_repeat[1].b_word[118]`/QN to `u_fill.g_repeat[2].a_word[3]`/SI);
  - setup at SS in func and mbist: 27 endpoints that no pending row
    covers, worst `wr_data[176]` to `u_wrport.beat_1[176]` at -11.0 ps,
    then bank 7's `we_in` (-5.3 ps), 16 of the write port's leaf clock
    gates' ENA pins from `wr_valid` (-4.8 ps and less) and tile 3's
    `cfg_schedule[1]` (-1.3 ps); and 12 scan links (worst -171.7 ps) and
    one scan output (output setup -36.0 ps), which signoff/pending lists
    (below);
  - clocks: core_clk port skew at SS in func and mbist 44.9 ps against
    44.45 ps, 4 of 598 port registers;
  - electrical: 10 pins over the slew limit at SS (worst tile 6's input
    `fill_b_index[1]` at 199.5 ps against 150 ps, and `_19825_/A` at
    366.9 ps against 320 ps), none at TT;
  - record: hold and the excepted endpoints (1,038 against 1,036) differ
    from runs/signoff.csv, which holds the figures of the RTL before the
    mend; it is renewed by a run with `--record` once the other checks
    pass;
  - equiv, rtl, gatesim, lvs, drc, routing, crossings, power, ir, bench,
    coverage and mutants passed (mutants 98 and 100 survive the bench;
    doc/verification.rst says what catches them).
- The project's own checks of e23's top: scan shift through every chain
  (40 of 40), memory BIST through the TAP on the final netlist (8 of 8
  banks) and four-state (9 of 9) passed; utilization (75.07%), SLVT share
  (0%), keep-out, clocks and IR (both levels added: VDD 1.682%, VSS
  1.743%) passed; flat timing fails (setup -5.3 ps and hold -0.8 ps at SS,
  hold -22.3 ps at FF between registers and macros).

The top's limits give the scan ports the specification's 40% port budget
at the core clock in func and mbist too, where `scan_en` is 0 and the
ports carry no data; the customer's requirements ask only for scan shift
at 100 MHz, which shift meets (10 ns, met with 4.7 ns to spare in release
1.0). The far tiles' scan links miss that budget. Their setup and output
setup items stay open in signoff/pending and count as misses.

The hold, slew and skew failures come from the top's ECO and slew stages
(flow/odn_top/eco_steps.tcl), which take out every wire after each repair
and route the whole top again from a fresh global route: in e23 each
repair left hold at -8.6 to +5.0 ps and each route moved it to -14.3 to
-21.8 ps, so the stages do not converge. A route that keeps the wires of
the nets that a repair did not change (`ODN_ECO_KEEP_WIRES=1`, off by
default) stopped build e22 at commit 075297a with DRT-1231 on a pin of an
untouched net (`u_ahb.snapshot_b_base[21]`'s SE), so the top had no final
layout and every later step of the top failed; the present default does
not take that route.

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
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-eco-slew`, `make top-eco-slew-2`, `make top-final`, `make top-images` | the top's clock tree, global and detailed routing, the repair on the routed database (hold, slew and setup on its own extraction, then the changed nets routed again while every other net keeps its wires and global route), slew repaired again on the extraction of those routes and once more on the new routes with hold at a 5 ps margin, GDS with the tile's layout, and its pictures; `make top-check-test` shows the scan checks reject a bad stitching |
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
