Runs
====

One row per run that decided something. WNS and TNS are setup at SS in
func, hold is the worst hold slack at FF, overflow is global routing
overflow, DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile synthesis, three entries
     - odn_tile
     - synthesis
     -
     -
     -
     -
     -
     - 3,842
     - tile_trial.rst
   * - tile trial
     - odn_tile
     - global placement
     - -3.7
     - -25.9
     - +2.2
     - not routed
     -
     - 4,474
     - tile_trial.rst
   * - tile with scan stitched
     - odn_tile
     - global placement
     - -17.2
     - -244.8
     - +2.7
     - not routed
     -
     - 4,467
     - tile_trial.rst
   * - tile first route
     - odn_tile
     - detailed route, not finished
     - -39.9 at global route
     -
     - +4.7
     - 0
     - 36,913 after two passes
     -
     - tile_route_first.rst
   * - top trial
     - odn_top
     - global placement
     - -38.3
     - -500.8
     - -11.4
     - not routed
     -
     - 3,799 of cells, 91,643 with macros
     - top_trial.rst
   * - tile trials A and B
     - odn_tile
     - global route
     - +4.9 and +0.5 after the tree
     -
     -
     - 478 and 26
     -
     -
     - tile_grt_trials.rst
   * - tile routed
     - odn_tile
     - GDS, full sign-off run
     - -70.2
     - -975.3
     - +2.1
     - 0
     - 0
     - 4,892
     - tile_route_clean.rst
   * - functional checks, port register stage
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - functional_port_stage.rst
   * - tile sign-off, full run with record
     - odn_tile
     - GDS, signoff run
     - -70.2
     - -975.3
     - +2.1
     - 0
     - 0
     - 4,892
     - tile_signoff.rst
   * - tile repair on the routed database
     - odn_tile
     - eco, detailed route not finished
     - +1.0 after repair, before routing
     -
     - +2.1
     -
     - 503,143 at 30% of pass 0
     -
     - tile_eco.rst
   * - top routed, full sign-off run with record
     - odn_top
     - GDS, signoff run
     - -1,331.7
     - -124,400 (sign-off's sum)
     - -724.3
     - 0
     - 0
     - 5,190
     - top_route.rst, top_signoff.rst
   * - tile global-route trials: 280 ps slew limit, 60 ps setup margin, SLVT
     - odn_tile
     - global route
     - +27.7 (A), +43.9 (B)
     - 0
     - +2.4 (A), -3.3 (B)
     - 0
     -
     -
     - tile_grt_margin.rst
   * - top clock trial: leaf buffers at their registers, clock on M4 to M7
     - odn_top
     - global route
     - -187.4 (routed top's tree: -1,021.7)
     - -14,417.8
     - -63.3 at SS
     - 0
     -
     -
     - top_clock_trial.rst
   * - make signoff from a clean checkout, both levels
     - both
     - GDS, signoff run, own checks
     - -70.2 (tile), -1,331.7 (top)
     -
     - +2.1 (tile), -724.3 (top, SS)
     - 0
     - 0
     - 4,892 (tile), 5,190 (top)
     - signoff_clean.rst
   * - tile: operand registers moved, 280 ps slew limit, 60 ps margin, wires scaled at global route, hold again
     - odn_tile
     - global route
     - +8.7 (repair's end, scaled wires); -1.9 (flow check, platform wires)
     - 0
     - +2.4
     - 0
     -
     -
     - tile_closure.rst
   * - top IR: die-edge rails joined, straps beside the banks, on a copy of the routed database
     - odn_top
     - IR analysis
     -
     -
     -
     -
     -
     -
     - top_ir_grid.rst
   * - top: flow of commit 5df6ebd with repair after global routing in its own session, clean run's tile views
     - odn_top
     - global route
     - -107.4
     - -1,170.5
     - -60.0 (both corners)
     - 0
     -
     -
     - top_closure.rst
   * - tile: detailed route of the flow above
     - odn_tile
     - detailed route, stopped
     -
     -
     -
     - 0
     - 1,109 after 13 passes
     -
     - tile_closure.rst
   * - top: the build above routed, partial sign-off run (ir, clocks, electrical, slack)
     - odn_top
     - GDS, signoff --only
     - -56.6
     -
     - -76.9 at SS, -41.8 at FF
     - 0
     - 0
     -
     - top_closure.rst
   * - tile: operand registers left in place, routed (flow of commit ee552e7), full sign-off run
     - odn_tile
     - GDS, signoff run
     - +7.2
     - 0
     - +2.4
     - 0
     - 0 after 14 passes
     - 4,958.7 (cells)
     - tile_closure.rst
   * - top: leaf clocks split at the banks, 30 ps margin at global route, clean run's tile views
     - odn_top
     - global route
     - -129.9
     - -902.5
     - -20.3 (both corners)
     - 0
     -
     -
     - top_closure.rst
   * - top of commit 264b63a on the routed tile's new views, partial sign-off run (ir, clocks, electrical, slack)
     - odn_top
     - GDS, signoff --only
     - -85.7
     - -319.3 (flow check)
     - -53.7 at SS, -40.0 at FF
     - 0
     - 0 after 39 passes
     -
     - top_closure.rst
   * - tile of commit 264b63a (scan_mode free), routed, sign-off electrical and slack
     - odn_tile
     - GDS, signoff --only
     - +0.6
     - 0
     - +2.8
     - 0
     - 0 after 33 passes
     -
     - tile_closure.rst
   * - top, flow of commit ec8aa99 (gated groups balanced, beat enables at the pin) on the passing tile's views, partial sign-off run (ir, clocks, electrical, slack), build e6
     - odn_top
     - GDS, signoff --only
     - -74.1
     - -270.6 (flow check)
     - -41.2 at SS, -17.6 at FF
     - 0
     - 0 after 28 passes
     -
     - top_closure.rst
   * - top: a buffer of the top's at each tile scan input, build e8
     - odn_top
     - global route
     - -183.5 (repair's figure, both corners)
     -
     -
     - 0
     -
     -
     - top_closure.rst
   * - top build e6 after the ECO stage (every net routed again, 30-pass router limit), partial sign-off run (clocks, electrical, slack)
     - odn_top
     - GDS, signoff --only
     - -73.0
     -
     - met at SS, -18.2 at FF
     - 0
     - 12 after 30 passes
     -
     - top_closure.rst
   * - top build e6, ECO with 25 ps of hold margin and the router's own limit of passes, build e6b
     - odn_top
     - ECO route
     - -259.8 (flow's figure, both corners)
     -
     - -18.9 (both corners)
     -
     - 0 after the router's passes
     -
     - top_closure.rst
   * - top: wires over 100 um split at global routing, build e10 (from e6's tree)
     - odn_top
     - global route repair, stopped
     - -159.3 after the split, -110.5 when stopped (repair's figures, both corners)
     -
     -
     -
     -
     -
     - top_closure.rst
   * - release 1.0: make signoff from a clean checkout, tile (seven threads)
     - odn_tile
     - GDS, full sign-off: SIGNOFF PASS
     - +0.6
     - 0
     - +2.8
     - 0
     - 0
     - 9,934.9 (die)
     - release_1_0.rst
   * - release 1.0: make signoff from a clean checkout, top (twelve threads)
     - odn_top
     - GDS, full sign-off: SIGNOFF FAIL (routing, drc, lvs, electrical)
     - -114.3
     - -503.1
     - +0.07
     - 0
     - 0 in the flow; 32,210 in sign-off's routing check (patch shapes dropped)
     - 128,514.4 (die)
     - release_1_0.rst
   * - top: release 1.0's routed database, ECO and final stages again with the database written before the extraction, build e11 (eight threads)
     - odn_top
     - ECO route, GDS
     - -114.5 (flow's figure, both corners)
     -
     - +0.1 (both corners)
     - 0
     - 0
     -
     - top_after_release.rst
   * - top: build e11's ECO with 257 repeaters on 56 tile scan links and a fresh global route, build e11b (eight threads)
     - odn_top
     - ECO route
     - -97.2 (flow's figure, both corners)
     -
     - -20.4 (both corners)
     - 0
     - 0
     -
     - top_after_release.rst
   * - top: repeaters on the scan links under the incremental global route, build e11c (six threads)
     - odn_top
     - ECO route, stopped on unrouted nets
     - -60.8 before legalisation (repair's figure)
     -
     -
     -
     - 0
     -
     - top_after_release.rst
   * - top: built again from the floorplan with the edge pins moved and the ECO fixes, build e12 (commit f434991's flow, twelve threads)
     - odn_top
     - GDS, full sign-off: SIGNOFF FAIL (clocks, levels for want of the tile's own run in the clone; routing, drc and lvs only on stale pending rows)
     - -126.3
     -
     - +4.3
     - 0
     - 0
     - 128,510 (die)
     - top_after_release.rst
   * - top: again from global routing with the tree builder's delay buffers taken out ahead of late gated branches and slew repaired after the ECO's hold repair, build e13 (commit 8360cc3, twelve threads)
     - odn_top
     - GDS, full sign-off with --record: SIGNOFF FAIL (clocks and record only on pending rows left from e12, both checks passing; slack and electrical open)
     - -163.5
     -
     - +0.9
     - 0
     - 0
     - 128,510 (die)
     - top_after_release.rst
   * - top trial: e13 with the ECO's second slew pass 20% below the flow's limit, build e14 (eight threads; not kept)
     - odn_top
     - GDS, sign-off of electrical, slack and clocks only: 24 slew pins at SS, hold -4.2 ps at SS
     - -186.9
     -
     - -2.9
     - 0
     - 0
     - 128,510 (die)
     - top_after_release.rst
   * - top: e13's ECO result with slew repaired again on its routes and routed again (new stage eco_slew), build e15 (twelve threads)
     - odn_top
     - GDS, full sign-off with --record: SIGNOFF OPEN (slack and electrical, both on pending rows; 27 checks passed)
     - -165.9
     -
     - +1.2
     - 0
     - 0
     - 128,514 (die)
     - top_after_release.rst
   * - top trial: e15 with the slew stage run a second time, build e15b (seven threads; not kept)
     - odn_top
     - GDS, sign-off of electrical, slack and clocks only: slew met at every corner, hold -0.5 ps at SS
     - -163.1
     -
     - +1.1
     - 0
     - 0
     - 128,514 (die)
     - top_after_release.rst
   * - top trial: e15b's routes with hold repaired and only the changed nets routed again, e16t (twelve threads; not kept)
     - odn_top
     - detailed route ended at 133 router violations far from the changes, after DRT-1231 on an untouched pin; flow's figures only
     - -161.9 (flow)
     -
     - +1.8 (flow)
     -
     - 133 (router)
     - 128,514 (die)
     - top_after_release.rst
   * - top trial: slew stage routing only the changed cells' and their neighbours' nets (twelve threads; stopped)
     - odn_top
     - detailed route: segmentation fault with 3,044 nets; with 454 nets 548,368 violations at 30% of the first pass
     -
     -
     -
     -
     -
     - 128,514 (die)
     - top_after_release.rst
   * - top: e15 with the slew stage run a second time at a 5 ps hold margin (flow's second eco_slew run), build e16 (twelve threads)
     - odn_top
     - GDS, full sign-off with --record: slack open on its pending rows, electrical failed only on its stale pending row (passed with the row removed); 27 checks passed
     - -167.5
     -
     - +1.5
     - 0
     - 0
     - 128,514 (die)
     - top_after_release.rst
   * - top: make signoff on the bounded tile views, build e17 (twelve threads; commit 80e5254, restarted in the ECO stage at 6ff4e63 and in the slew stages; built on the flow of e2cab65)
     - odn_top
     - GDS, sign-off SIGNOFF FAIL: 18 passed; the seven checks that read the final netlist stopped on digit-led names; slack (hold -0.2 ps at FF), clocks, electrical and record failed
     - -150.1
     -
     - -0.2
     - 0
     - 0
     - 128,514 (die)
     - top_after_release.rst
   * - RTL mend, bench and proofs (commit d031349; bench, coverage and mutants at the top, proofs of odn_ahb and odn_mbist)
     - odn_top
     - RTL: bench 15 of 15 (13 of 15 on the RTL before the mend), coverage 99.25% and 96.09%, control mutants 18 of 20
     -
     -
     -
     -
     -
     -
     - rtl_mend.rst
   * - tile: make signoff from a fresh clone, build e21 (seven threads; commit 66f2a63)
     - odn_tile
     - GDS, full sign-off: SIGNOFF PASS (28 passed)
     - +0.58
     -
     - +2.78
     - 0
     - 0
     - 9,934.9 (die)
     - top_after_release.rst
   * - top: the same build e21 (twelve threads), ended by the session's stop in its ECO stage
     - odn_top
     - detailed route (0 violations)
     - -156.0
     -
     - +2.1 (SS)
     - 0
     -
     - 128,514 (die)
     - top_after_release.rst
   * - tile: make signoff from a fresh clone, build e22 (seven threads; commit 075297a)
     - odn_tile
     - GDS, full sign-off: SIGNOFF PASS (28 passed)
     - +0.58
     -
     - +2.78
     - 0
     - 0
     - 9,934.9 (die)
     - top_after_release.rst
   * - top: the same build e22 (twelve threads), stopped in its ECO stage by DRT-1231 in the kept-wire route
     - odn_top
     - ECO repair, before its route: setup -158.8, hold -8.6
     - -158.8
     -
     - -8.6
     - 0
     -
     - 128,514 (die)
     - top_after_release.rst
   * - top: make signoff at commit 780920b, build e23 (e22's tile and top route kept by content stamps; twelve threads), every step to its verdict
     - odn_top
     - GDS, full sign-off: SIGNOFF FAIL (25 passed; slack, clocks, electrical, record)
     - -171.7
     - -920.2
     - -21.8
     - 0
     - 0
     - 128,514 (die)
     - top_after_release.rst
