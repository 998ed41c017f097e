Tile: slew limit, setup margin and SLVT, judged at global route
===============================================================

The routed tile (runs/tile_route_clean.rst) misses setup by 70.2 ps at SS
and has 235 pins over the 320 ps slew limit, while its repair after global
routing had ended at +0.04 ps against a margin of 0. These runs rebuild the
tile from synthesis to global routing, on three threads, from commit eebfcbb
with the changes below made in a scratch copy only; none is in the flow
yet, and none was routed. Figures are the flow's own checks after global
routing (flow/odn_tile/report.tcl, global-route parasitics), func mode.

Changes tried:

* A: ``set_max_transition 280 [current_design]`` in flow/odn_tile/flow.sdc
  (Liberty's limit is the specification's 320 ps, so the flow's repair had
  no margin for the routed wires), and ``SETUP_SLACK_MARGIN = 60`` in
  flow/odn_tile/config.mk.
* B: A, and ``ASAP7_USE_VT = RVT LVT SLVT`` for every stage.
* C: A, with SLVT offered to the repair after global routing only (the
  SLVT LEF read in a PRE_GLOBAL_ROUTE_TCL hook, and the SLVT Liberty
  loaded in that stage).

.. list-table::
   :header-rows: 1

   * - figure
     - routed tile's flow (its global-route log)
     - A
     - B
     - C
   * - repair_design at global route
     - 11 buffers on 8 nets
     - 17 buffers on 11 nets
     - 40 buffers on 23 nets
     - as A
   * - repair_timing -setup, end
     - +0.04 ps against margin 0
     - +29.4 ps, 137 endpoints short of the 60 ps margin; 54 VT swaps
     - +44.2 ps, 21 endpoints short; 9 VT swaps
     - as A: no SLVT cell taken
   * - hold buffers at global route
     - 222
     - 142
     - 227, hold -4.7 ps left
     - as A
   * - setup WNS, SS
     -
     - +27.7 ps
     - +43.9 ps
     - as A
   * - hold WNS, FF
     -
     - +2.4 ps (shift +1.8 ps)
     - -3.3 ps (shift -1.2 ps)
     - as A
   * - cells RVT / LVT / SLVT
     -
     - 72.8% / 27.2% / 0%
     - 50.1% / 24.4% / 25.5%
     - as A
   * - wire at global route
     -
     - 465,198 um, no overflow
     - 482,026 um
     - as A

Findings:

* A gains 28 ps of setup at global route over the routed tile's flow, with
  no SLVT cell. The routed tile lost 70 ps from global to detailed
  routing, so A alone may still miss by about 40 ps once routed; that is
  not yet measured.
* B reaches +44 ps, but with a quarter of the cells in SLVT, near the
  specification's 28% bound, and it breaks hold at FF. It is not taken.
* C shows that a library read after the database is loaded is not offered
  to this repair: the result equals A's to the cell.
* Detailed routing of the tile took 73 minutes on twelve threads (the
  tile's build in ``make signoff`` from a clean checkout of commit
  2dc8df6), so a routed trial of A is left to the next tile build.
