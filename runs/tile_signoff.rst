Tile sign-off, full run
=======================

``signoff run signoff/odn_tile.toml -j 8 --record`` on the routed tile of
runs/tile_route_clean.rst (final database, GDS and SPEF of that route; the
repair of runs/tile_eco.rst is not in it), with the benches that judge
outputs only once reset has reached them. Modes func and shift, corners SS,
TT and FF. Wall time 11 minutes. It wrote runs/signoff.csv.

Verdict: SIGNOFF FAIL, 26 checks passed; failed: slack, electrical; not
applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels,
faults, record (first record).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 29 of 30 items; setup func SS -70.2 ps, ``u_ctrl.a_pattern[22]`` to
       ``u_xbar.op_a[405]``, 42 of 11,358 endpoints, 975.3 ps in all; hold
       met by 2.1 ps at FF (scan link into ``a_held[3]`` SI)
   * - electrical
     - 7 of 13 items; slew over 320 ps on 235 pins at SS, 60 at TT and 56 at
       FF, func and shift alike (worst 395 ps at SS); capacitance and port
       buffers pass
   * - gatesim
     - 10 of 10 (it failed in the run of runs/tile_route_clean.rst, before
       the bench waited for reset to act)
   * - drc
     - pass; the deck ran on 36 of the die's 108 windows; 35,268 markers in
       14 rules that stock blocks break too are not judged
   * - lvs
     - pass; the kit has no LVS deck, so metal and vias were traced to the
       cells' pins and no device was extracted
   * - ir
     - pass, static with ideal supplies on the 11 M7 pin shapes of each net
   * - mutants, coverage, bench, equiv, rtl, crossings, clocks, sdc,
       constrained, exceptions, routing, power (11.6 mW), placement, grid,
       macros, corners, parasitics, structure, size, goals
     - pass

Figures recorded: die 9,934.9 um2, core 9,502.9 um2, cell area 4,892.3 um2,
wire length 398,909 um, 28,113 synthesized cells, setup -70.203 ps, hold
+2.093 ps, 24,778 timed endpoints.
