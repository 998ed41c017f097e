Top: scan, clock tree and routing
=================================

The top built by ``make top-route`` and ``make top-final`` on the views of
the routed tile (runs/tile_route_clean.rst; the same LEF, Liberty, GDS and
netlist that build/odn_tile/views holds), with the RTL of the port register
stage. Synthesis to clock tree on four threads, global and detailed routing
on fourteen.

Placement and scan
------------------

Scan flops are swapped in after the floorplan and stitched after global
placement by location (flow/odn_top/scan_chains.tcl). The top's checks
(flow/odn_top/check.tcl) trace every chain from its port:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock
   * - 32 to 38
     - 981
     - core_clk
   * - 39
     - 284
     - hclk

Tile chains 0 to 31 pass from ``scan_in[4t+b]`` to tile t's ``scan_in[b]``
and back to ``scan_out[4t+b]``. ``make top-check-test`` shows the checks
reject a chain ending on a synchronizer's first stage, a chain that loses
its output and a tile chain that leaves its port, each by name.

Timing of the top's checks, SS for setup and FF for hold, func:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placement, chains stitched
     - -184.9
     - -932.7
     - -6.5
   * - clock tree
     - -129.6
     - -762.4
     - +8.2

Worst paths after the clock tree (placement parasitics, func, SS):

* ``wr_valid`` to the enable of the write-beat clock gates
  ``u_wrport.u_beat_gate_0/1``, -129.6 ps. The input budget counts from the
  mean arrival at the registers (756.8 ps), while the gates' own clock pins
  sit 291 ps earlier in the tree; the path itself is the port buffer and
  one AND3.
* ``scan_in[12]`` to tile 3's ``scan_in[0]``, -79.6 ps in func: the tile's
  Liberty keeps the setup arc of its scan input, which func times at the
  core period; the last wire to the tile pin has a 337 ps slew.
* Tile 7's ``scan_out[1]`` to ``scan_out[29]``, -73.9 ps, four buffers across
  the die.
* ``u_seq.read_slot[3]`` to the enables of the fill read clock gates, -60.8 ps,
  the same early gate clock.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - try
     - what was done
     - result
   * - 1
     - the flow's repair after global routing: repair_design (829 buffers on
       402 nets, 430 slew and 7 capacitance violations), then the flow's
       incremental route
     - the incremental route ran more than 35 minutes with no end, in this
       run and in an earlier one; stopped
   * - 2
     - repair_design, repair_timing -setup, repair_timing -hold in a script
       after the whole route, then a whole second route
     - setup repair: 1,291 endpoints, WNS -658.4 to -545.8 ps (the tiles'
       scan inputs), 612 buffers removed, 223 inserted, 737 VT swaps, 15
       minutes; hold repair then found 8,882 endpoints down to -760.7 ps
       (``u_fill.g_bus[2].word[28]``), where the same path on the placed
       tree meets hold by 53 ps; stopped
   * - 3
     - repair_design alone, then a whole second route
     - overflow of 1 or 2 tracks in 94 places along the operand strips at
       the north and south edges (first route of the same placement: none);
       the route stopped with GRT-0116
   * - 4
     - the whole route with no repair
     - see below

Try 4 routed with no overflow (712,995 um, 16.7 minutes). The top's
checks on it, global-route parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - setup WNS at FF (ps)
     - hold WNS (ps)
   * - func
     - -1,183.7
     - -154,791.3
     - -616.3
     - -742.4 (SS), -654.3 (FF)
   * - mbist
     - -1,183.7
     - -158,552.6
     - -616.3
     - -742.4 (SS), -654.3 (FF)
   * - shift
     - +4,600.7
     - 0
     -
     - -742.4 (SS)

The two worst paths, read in full (func, SS):

* Setup, ``u_fill.g_row[1].word[10]`` to ``u_fill.g_repeat[5].a_word[10]``:
  a BUFx2 drives 91.7 fF (664 ps slew) into a BUFx5 that takes 1,189 ps to
  drive 55 fF. These long data nets are what the repair after global
  routing buffered (430 slew violations), and try 4 has no repair.
* Hold, ``u_fill.g_read[2].word[28]`` to ``u_fill.g_bus[2].word[28]``: the
  capture clock arrives at 1,560.9 ps against 806.3 ps at the launch, because
  the leaf buffer ``clkbuf_4_5__f_u_fill.g_bus[2].u_gate.gated_clk`` drives
  74 fF to seven flops over a wire of 528.7 ps and 1,587 ps slew. On the
  placed tree the same path meets hold by 53 ps: the global router gives
  this leaf wire far more resistance than the placement estimate does.

So the next top run needs the clock nets kept to the upper layers in global
routing (set_routing_layers -clock), leaf clusters of less wire, and the
slew repair after global routing back, with a route that accepts its small
overflow for the detailed router to clear. None of these is in this run.

Detailed routing
----------------

Detailed routing of try 4 on fourteen threads converged in nine passes
(11,572; 1,166; 744; 36; 12; 9; 9; 11; 0 markers) in 31 minutes: 623,671 um of wire
and 383,834 vias. The top's route check (on the database before fill) found no
router marker.
