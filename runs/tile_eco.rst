Tile repair on the routed database (eco stage)
==============================================

Stage ``make tile-eco`` (flow/odn_tile/eco.tcl) on the routed tile of
runs/tile_route_clean.rst, eight threads, three runs. None finished; the
tile's recorded results stay those of the routed run, and the stage is
kept out of the chain from route to final.

Repair, the same in every run (log 5_4_eco.log, from the routed database's
extracted parasitics, SS and FF, with the flow SDC and a 280 ps slew limit):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before
     - setup -70.2 ps at SS, hold +2.1 ps, 852 slew violations counted
       over both corners
   * - repair_design
     - 84 slew and 4 capacitance violations at the slow corner; 79 buffers in
       84 nets, 10 cells resized
   * - repair_timing -setup (SLVT offered)
     - 36 endpoints; 5 cells swapped to SLVT, WNS -70.2 to +1.0 ps
   * - repair_timing -hold, margin 6 ps (first two runs only)
     - 111 hold buffers, on scan links

Detailed routing of the repaired database:

* Runs 1 and 2: the router stopped with ``[ERROR DRT-1231] Pin
  u_stage.g_entry[1].g_word[1].b_held[1]$_DFF_P_/SE does not have access
  point``. Run 2 gave new and resized cells a site of room each side and
  held the FIRM scan flops in place; the flop and its neighbours did not
  move, and the error came back.
* Run 3, without hold repair (94 cells new or resized, 198 nets whose wires
  were removed): the router read guides for every net (442,618), assigned
  tracks to all of them and counted 503,143 violations at 30% of its first
  pass, so it was routing the whole tile again over the existing wires. It
  was stopped, and the same error was then found in its log.

Finding: the repair itself is small (5 SLVT swaps close setup, 79 buffers
close slew at the slow corner), so it belongs before detailed routing: the
slew limit in the flow SDC, which every repair of the flow then reads, and
SLVT offered to the repair after global routing. Both change the flow's
inputs and so rebuild the tile from synthesis; they are not made in this
record.
