Top sign-off, full run
======================

``signoff run signoff/odn_top.toml -j 12 --record`` on the first routed top
(runs/top_route.rst): final database, GDS with the tile's layout, SPEF of
the top; the tiles as the views of runs/tile_signoff.rst. Modes func, mbist
and shift, corners SS, TT and FF.

Verdict: SIGNOFF FAIL, 22 checks passed; failed: structure, crossings, ir,
slack, clocks, electrical, levels; not applicable: frozen, antenna (the kit
has no antenna rules), rebuilt, faults, record (first record). Wall time 38
minutes. It wrote the top's rows of runs/signoff.csv: die 128,514 um2,
cell area 5,190.4 um2, wire length 623,671 um, power 138.7 mW, 78,063 timed
endpoints.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 45 of 72 items; setup func SS -1,331.7 ps (``u_fill.g_row[1].word[10]``
       to ``u_fill.g_repeat[5].a_word[10]``, 732 of 17,723 endpoints); hold
       func SS -724.3 ps (``u_fill.g_read[2].word[22]`` to
       ``u_fill.g_bus[2].word[22]``, 526 endpoints); pulse width -1,166 ps on
       37 clock pins; output setup -773 ps (tile 2 ``scan_out[2]`` to
       ``scan_out[10]``)
   * - electrical
     - 1 of 19 items; slew over 320 ps on 1,055 pins at SS, worst 6.5 ns on the
       scan enable of the fill clock gates; 18 pins over the capacitance limit
   * - clocks
     - 24 of 33 items; leaf slew up to 1,511 ps; port registers up to 88 ps
       from the mean arrival against 44.45 ps (544 of 598 at SS)
   * - ir
     - VDD 2.15% against 1.6% (at a leaf clock buffer); VSS 157.79% at the port
       buffer ``output7943`` in the die-edge row, which the grid does not
       reach
   * - crossings
     - 2 of 4 items; 166 crossings and no [[crossing]] entry in the top's
       configuration
   * - structure
     - 4 of 6 items; 18 constant outputs (``ahb_hrdata`` high bits) and 32
       unread inputs (``ahb_hburst``, ``ahb_hprot`` and others) not listed
       under [[allow]]
   * - lock, size, placement, design, grid, parasitics, corners, equiv,
       exceptions, constrained, sdc, lvs, routing, macros, bench, coverage,
       gatesim, power, rtl, mutants
     - pass (lvs traced metal and vias to pins: the kit has no LVS deck, and
       the tiles and banks are taken as their pins)
   * - drc
     - pass; the deck ran on 265 of the die's 1,323 windows, and the banks
       are taken as their LEF pins
   * - levels
     - fail: the tile's own run says FAIL (runs/tile_signoff.rst)
   * - goals
     - pass

The own checks on the same top: flat timing (func) setup -1,331.6 ps and
hold -724.5 ps at SS, setup -724.0 ps and hold -629.2 ps at FF (across the
tile boundary: setup -966.5 and -480.3 ps, hold +40.1 and -22.4 ps); clock skew of core_clk 923.2 ps at SS; IR at 1.25 times the
workload's power VDD 2.819%, VSS 191.6%; SLVT 0%; keep-out clean; MBIST on
all eight banks passes on the final netlist; the four-state simulation of
the netlist passes. Scan shift through every chain of both levels:
40 chains passed, 0 failed (the 32 tile chains through the tiles'
netlists and the top's chains 32 to 39, ``make scan-shift-top``, 21 minutes
in Icarus). Each own check's bad case was rejected: utilization, SLVT,
keep-out, clocks, IR and flat timing (``make top-measure-*-bad``), scan
stitching (``make top-check-test``), the stuck bank cell
(``make mbist-netlist-bad``).
