Release 1.0: whole sign-off and hand-off from a clean checkout
==============================================================

How it was run
--------------

A fresh clone of commit 2f8a027 in a folder of its own under /var/cache,
with the build folder inside it, beside the locked copy of the limits so
that sign-off's lock check compares (it did: ``PASS lock``, 0 of 2 locked
files changed). The environment was empty but for PATH, HOME (an empty
folder), FLOW_HOME, PDK_ROOT and PYTHON_EXE. The commands::

   make signoff NUM_CORES=12 TILE_NUM_CORES=7
   make handoff NUM_CORES=12

started 2026-12-26 00:32 UTC. The tile's build ran on seven threads, the
count of the build that had signed off (build e5, runs/tile_closure.rst),
and the top's on twelve.

At 03:55 UTC, after the tile's build, sign-off and scan shift had ended and
while the top was at its clock tree stage, the clone was fast-forwarded to
commit 38e2091. Between the two commits only these files differ: the
pending list (the top's levels row removed, because the tile now signs
off, and a row added for the top's record, because runs/signoff.csv holds
an earlier build's top figures), the memory BIST check (the tile's routed
netlist in all eight places, the stuck-cell case with the tiles from the
RTL) and run records. No input of any build stage changed, so no stage was
redone; the top's sign-off, the measurements, the netlist simulations and
the hand-off ran at commit 38e2091. The summary's header names the commit
at the start (2f8a027).

Steps, times and verdicts
-------------------------

The table is the run's build/signoff_summary.rst.

The whole sign-off ended at 07:09 UTC, 6 hours 37 minutes after it
started, and ``make signoff`` exited with a failure, since not every step
passed.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - verdict
   * - tile_build
     - 10265
     - PASS
   * - top_build
     - 9360
     - PASS
   * - signoff_odn_tile
     - 1349
     - SIGNOFF PASS
   * - scan_shift_tile
     - 153
     - PASS
   * - signoff_odn_top
     - 2531
     - SIGNOFF FAIL
   * - measure_tile
     - 234
     - PASS
   * - measure_top
     - 1229
     - FAIL (exit 2)
   * - scan_shift_top
     - 2376
     - PASS
   * - mbist_netlist
     - 1689
     - PASS
   * - fourstate
     - 168
     - PASS

The tile's detailed route took 2 h 13 min on seven threads and reached 0
violations in 33 passes, as build e5 did; the top's took 34.5 minutes
on twelve threads, and its ECO stage 38 more (05:03 to 05:41 UTC).

Tile
----

``SIGNOFF PASS odn_tile``: 29 checks passed, lock and record among them;
not applicable: frozen, antenna, rebuilt, levels, faults. The routed tile
is the same as build e5's: its final netlist and its Liberty, LEF and scan
chain views are equal byte for byte, its SPEF differs only in the ``*DATE``
line, and its GDS has the same 8,398,362 records with only the dates of the
library and structure headers (BGNLIB, BGNSTR) different.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup WNS, func, SS / TT / FF
     - +0.6 / +89.1 / +137.2 ps
   * - hold WNS, func, SS / TT / FF
     - +20.7 / +10.0 / +2.8 ps
   * - shift, setup at SS, hold at FF
     - +140.5 ps, +2.8 ps
   * - clock latency at SS, skew, port register skew
     - 280.1 ps, 35.9 ps, 23.2 ps
   * - die, core, cell area
     - 9,934.9 um2, 9,502.9 um2, 4,992.7 um2
   * - router violations, DRC markers judged
     - 0, 0 (35,903 stock markers in 14 rules not judged; the deck ran on
       36 of 108 windows)
   * - power at the sustained workload, IR drop (sign-off's)
     - 11.74 mW, 0.43% (3.0 mV)
   * - bench operand bits per cycle, coverage (lines, branches), mutants
       (all, control)
     - 1,024; 100%, 100%; 100%, 95%

Scan shift through the tile's four chains of the final netlist passed, and
its broken-chain case was rejected.

Top
---

``SIGNOFF FAIL odn_top``: 24 checks passed, lock and levels among them
(levels reads the tile's sign-off of the same run); failed: routing, drc,
lvs and electrical; open under signoff/pending: slack and record; not
applicable: frozen, antenna, rebuilt, faults. The sign-off's own lines on
the failures:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 421 s
           fail slew/func/SS: 3 pins over; worst wire25539/Y 0.3491 ns (at most 0.32), place17784/A 0.3269 ns (at most 0.32)
   OPEN  slack        68 of 72 items passed, 422 s
           fail output_setup/func/SS: -0.017573 ns (at least 0), g_tile[7].u_tile/scan_out[2] to scan_out[30]; 1 of 8267 endpoints miss
           fail setup/func/SS: -0.11428 ns (at least 0), scan_in[30] to g_tile[7].u_tile/scan_in[2]; 15 of 17723 endpoints miss, by 0.5031 ns in all
   FAIL  lvs          5 of 7 items passed, 510 s
           fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 147.807 um, on M2 at 142.494 157.833 um, on M2 at 405.834 160.767 um, ...
           fail shorts: 1 shorts: VSS to op_a[1056] to op_a[1212] to op_a[123]
   FAIL  routing      4 of 18 items passed, 1521 s
           fail rules/Min_Area/M2: 22319 in build/signoff/odn_top/routing/violations.txt: ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 8 items passed, 2528 s
           fail rule/M2.S.6: 164 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 1308 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/M5.AUX.3: 39 of 'M5 may not bend' at (65.14, 0.21) in odn_top, (43.46, 0.21) in odn_top, ...
           fail rule/V1.M2.EN.2: 25162 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 3 of 'Min. corner-to-corner spacing between two V1 instances ...'

Diagnosis. The routing check counts 32,210 rule breaks (22,319 M2 and
1,826 M3 minimum areas, 1,956 M3 and 1,297 M4 corner spacings among them)
where the flow's detailed route of the ECO stage had ended with 0, and
notes that no wire has a patch. The ECO stage (flow/odn_top/eco.tcl) ran
``extract_parasitics`` for its closing figures and only then wrote the
routed database, and the extraction drops the router's patch shapes. The
drc check's V1 enclosure and corner-spacing breaks are the same missing
patches in the GDS. This was the first sign-off of routing, drc and lvs on
a top that went through the ECO stage. The stage now writes the database
before the extraction (commit 65d6d25), not yet run. The 7 database shapes
missing from the GDS, the short of VSS with three operand outputs and the
39 bent M5 shapes at the south die edge (y = 0.21 um, where operand pins
on M5 lie) were not traced to a cause in this session.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup WNS, func and mbist, SS / TT / FF
     - -114.3 ps on 15 endpoints (the far tiles' scan inputs) and -17.6 ps
       on one scan output / +52.4 / +129.8 ps
   * - setup WNS, shift, SS
     - +4,722.4 ps
   * - hold WNS, every mode, SS / TT / FF
     - +11.4 / +4.5 / +0.07 ps
   * - core_clk latency at SS (mean of the top's registers), skew, port
       register skew
     - 699.7 ps, 116.3 ps, 41.5 ps (at most 44.45 ps)
   * - clock slew at TT (worst clock pin)
     - 35.9 ps (at most 60 ps)
   * - die, core, cell area (the top's own cells), macro area
     - 128,514.4 um2, 128,252.7 um2, 5,381.7 um2, 90,715.3 um2
   * - placed cells of the top, all levels' logic cells
     - 40,003, 210,558
   * - power at the sustained workload (estimate: typical-only bank model)
     - 139.6 mW
   * - IR drop (sign-off's, static, ideal supplies on the M9 pins)
     - VDD 0.87%, VSS 0.80% (at most 1.6%)
   * - wire length, vias
     - 533,804 um, 369,746
   * - bench operand bits per cycle, coverage (lines, branches), mutants
       (all, control)
     - 1,024; 99.2%, 96.1%; 100%, 90% (survivors: two control mutants in
       ``odn_ahb``, ``bus_reset`` stuck at 0 and ``load_start`` stuck at
       1, the ones described in the verification notes, Mutants)

The flow's own figures for the top, both corners on its own extraction:
setup -192.7 ps before and -173.7 ps after the repair at global routing,
-143.1 ps after detailed routing, and after the ECO stage's repair and
route -114.5 ps setup, +0.1 ps hold, 29 pins over its 280 ps slew limit
(build/odn_top/logs/5_1_grt_repair.log and 5_4_eco.log). The ECO inserted
30 buffers for slew and 935 for hold, and its route reached 0 violations.
The top's build on twelve threads differs from build e6 (eight threads):
at global routing e6 had -102.2 ps after the repair, this run -173.7 ps,
led by the fill's row registers behind a BUFx2 driving 44.7 fF (369 ps of
slew) from the sequencer's read slot, which the ECO's repair took off the
list of misses.

Own checks
----------

The project's own checks (scripts/, from ``make signoff``; figures from
build/measure/\*.txt and the simulation logs):

.. list-table::
   :header-rows: 1

   * - check
     - odn_tile
     - odn_top
   * - utilization as the specification defines it, die area
     - 53.99% (52% within 2 points), 9,934.9 um2
     - 75.05% with the tiles and banks, standard cells 14.75% of the core;
       128,514.4 um2
   * - SLVT share of cells
     - 0% of 32,334
     - 0% of 40,003
   * - keep-out: cells, shapes below M7
     - 0, 0
     - 0, 0 in each of the 8 boxes
   * - clock insertion delay and skew, func
     - SS 246.1 to 326.9 ps, skew 80.9 ps; FF 130.9 to 180.1 ps, skew
       49.2 ps
     - SS: core_clk 541.7 to 829.6 ps with the tiles' registers (skew
       287.9 ps), tile clock pins 299.4 to 411.8 ps, bank clock pins 560.7
       to 724.6 ps, hclk 157.9 to 218.0 ps, tck 135.8 to 159.5 ps. The
       script then failed on a report line it did not know (``internal
       clock latency``, which OpenSTA prints for the tiles' Liberty
       models), so its FF run did not start. With the script of commit d2287b5,
       which reads that line, run on this build after it (``make
       top-measure-clocks`` and its bad case, rejected): SS figures
       unchanged, FF core_clk 311.3 to 473.4 ps (skew 162.1 ps), tile
       clock pins 180.7 to 244.9 ps, bank clock pins 322.8 to 422.7 ps,
       hclk 83.1 to 125.6 ps (42.6 ps), tck 73.9 to 88.3 ps (14.4 ps)
   * - static IR drop at 1.25 times the workload's power
     - VDD 0.498%, VSS 0.539% (limit 1.0%), the worst of each within 5 um
       of the keep-out; 14.67 mW analysed
     - VDD 1.309%, VSS 1.201% (limit 2.0%); with the tile's added VDD
       1.807%, VSS 1.740% (limit 3%); 177.2 mW analysed, the banks at
       3.5 mW each
   * - flat timing across the hierarchy, func
     - (top only)
     - SS: setup -139.5 ps, all of it across the boundary (tile 7's scan
       input), hold -42.0 ps inside a level, +42.5 ps across the boundary;
       FF: setup +118.2 ps, hold -20.6 ps, +7.4 ps across the boundary.
       The paths of the -42.0 and -20.6 ps hold misses were not read.
   * - scan shift through every chain, final netlists
     - 4 of 4 chains; the broken-chain case rejected
     - 40 of 40 chains (32 through the tiles' netlists, 1,114 s of
       simulation); the broken-chain case rejected
   * - MBIST March B on all eight banks through the TAP, final top netlist
     - (top only)
     - 8 of 8 banks passed with the tile's routed netlist in all eight
       places (1,517 s of simulation); the stuck cell in bank 5 failed that bank alone (7 passed, 1 failed), with the tiles from the RTL
   * - four-state reset simulation, final netlists
     - RTL and netlist: 5 passed, 0 failed; the bad case (one reset
       removed) failed as it must
     - RTL and netlist: 9 passed, 0 failed, with ``tck`` running and
       stopped; the bad case failed as it must

Every bad case of the measurements was rejected (utilization, SLVT,
keep-out, clocks, IR at both levels, and flat timing at the top).
measure_top's exit status is a failure, from flat timing and the clock
script's unparsed line.

IR maps (runs/odn_tile_ir_VDD.png, runs/odn_tile_ir_VSS.png,
runs/odn_top_ir_VDD.png, runs/odn_top_ir_VSS.png), written by
scripts/measure_ir.tcl in this run: each pixel is the worst drop of the
grid nodes under it, blue at no drop, green at half the level's limit,
yellow then red at the limit (tile 1.0%, 7 mV; top 2.0%, 14 mV), dark red
above it and grey where no node is. A tile or bank at the top is drawn in
one colour, the worst drop at its own supply pins. The tile map has a pixel
every 0.54 um (219 x 156 pixels for 117.9 x 84.2 um), the top map one every
1.21 um (400 x 219 pixels for 484.7 x 265.1 um).

Hand-off
--------

``make handoff`` ended at 07:12 UTC after 2 min 42 s and wrote 12 views of
the tile and 13 of the top (GDS, LEF, Liberty at SS, TT and FF, netlists
for simulation and LVS, SPEF at SS, TT and FF, and the SDC of each mode)
with build/handoff/MANIFEST.rst, written at commit 38e2091, which names
each level's routed database with its size, date and SHA-256. The top's
views carry its open items above; the views are not committed.

Pictures of this run in runs/: odn_top_placed_full.png (the README's),
odn_top_routed.png and odn_tile_routed.png (equal to build e5's).
