Tile: setup closure at its causes
=================================

The routed tile of the clean run (runs/signoff_clean.rst) misses setup by
70.2 ps at SS on 42 endpoints, with 235 pins over the 320 ps slew limit. Its
paths were read on that database with its SPEF, func mode, SS.

What the paths show
-------------------

Of the 56 endpoints within 20 ps of failing, 49 start at the source pattern
registers (``u_ctrl.a_pattern``) and end at ``u_xbar.op_a``; three more run
from ``u_ctrl.entry_select`` to ``u_xbar.op_b`` (-25.2 ps). The worst::

    u_ctrl.a_pattern[22]/QN   fanout 6   13.8 fF  174.7 ps
    load_slew8880/Y           fanout 28  33.3 fF  105.4 ps
    place6166/Y               fanout 50  43.0 fF  170.0 ps
    _44277_/Y (OR4x1)                    12.9 fF   98.8 ps
    u_xbar.op_a[405]/D        slack -70.2 ps

Synthesis flattens the two AND-OR levels of the crossbar, so each pattern
bit reaches its 64 gates in all eight units, 512 loads through four levels
of buffers. The launch register is clocked 30 ps after the capture register
on this path (294.5 against 264.7 ps). Two things are in the flow's reach:

* The operand registers sit anywhere between their last gate and their pin
  on the north edge. ``op_b[28]`` had its gate at x 79 to 86 um and its pin
  at x 11 um, and the wire before the register carried 36.4 fF with 244 ps
  of slew at D (80.8 ps of wire and a 74 ps setup time). That wire has no
  margin, while the one after the register has the output budget's.
* The same paths were timed with the global-route estimate on the
  database before detailed routing. Every stage came out slower in the
  extraction (the fan-out 50 buffer 139.4 -> 170.0 ps, the fan-out 28
  buffer 76.9 -> 105.4 ps, the AND-OR gate behind them 87.4 -> 108.1 ps),
  112 ps on the data path in all. Over 1,124 sampled signal nets the
  extracted wire capacitance was 21% over the estimate (24% on nets over 10
  fF). At the top the same comparison gave 0.98, so the tile's crossbar,
  with M2 and M3 at 64% use, is where routing detours.

Changes
-------

* flow/odn_tile/op_registers.tcl, after global placement: each operand
  register is moved onto its last gate (1,024 registers, 27.3 um on average)
  ahead of the scan stitching, so the resizer buffers the wire to the pin.
* flow/odn_tile/flow.sdc: ``set_max_transition 280``, the flow's repair
  limit under the specification's 320 ps (trial A of
  runs/tile_grt_margin.rst), and ``SETUP_SLACK_MARGIN = 60``.
* flow/odn_tile/grt_rc.tcl, ahead of global routing: the signal layers'
  resistance and capacitance scaled by 1.25 for global routing and its
  repair. Scaled from placement on as well, the placement repair's extra
  buffers overflowed global routing by 57 tracks, so placement keeps the
  platform's figures.
* flow/odn_tile/grt_hold.tcl, after the repair at global routing: hold is
  repaired again with a setup margin of 0. With the 60 ps setup margin the
  flow's repair left ``u_ctrl.diagonal`` 5.9 ps short of hold at FF, from
  ``cfg_schedule``, with 72 ps of setup to spare.

Results at global routing
-------------------------

The flow's own checks after global routing (flow/odn_tile/report.tcl) read
the platform's figures, so they are optimistic by the amount above; the
repair's end figure in the same column reads the scaled ones where the
change is in.

.. list-table::
   :header-rows: 1

   * - figure
     - trial A
     - A, registers moved
     - A, moved, hold again
     - A, moved, hold again, scaled wires
   * - repair_timing -setup, end
     - +29.4 ps
     - +31.0 ps
     - +31.0 ps
     - +8.7 ps (scaled)
   * - setup WNS at SS, flow check
     - +27.7 ps
     - +38.6 ps
     - +18.1 ps
     - -1.9 ps
   * - hold WNS at FF, flow check
     - +2.4 ps
     - -5.9 ps
     - +5.3 ps
     - +2.4 ps
   * - hold buffers at global route
     - 142
     - 176
     - 179
     - 364
   * - overflow
     - 0
     - 0
     - 0
     - 0

Detailed routing
----------------

The last column's database was routed in detail on eight threads. The
router did not converge and was stopped after 13 passes and 2 hours 45
minutes (the clean run's tile converged in 73 minutes on twelve threads).
Markers after each pass::

    53,623  34,508  35,132  13,438  7,534  4,828  3,589  2,776
     2,297   1,871   1,386   1,202  1,109

After the twelfth pass they were spread over M2 to M6 (eolKeepOut 556,
short 243, metal spacing 186, end of line 140, cut spacing 77), most on M2
and M3. Global routing had no overflow, with M2 and M3 at 64% and 63% use
and 482,259 um of wire, against 465,198 um in trial A; the repair added 364
hold buffers where the clean run's added 222. Which of the changes costs the routability (the operand
registers gathered onto the crossbar's last gates, the extra hold buffers,
or the scaled wires' repair) was not separated in this session, so no
routed setup figure exists for this flow yet. The next tile build is judged
on the congestion map at global routing first.

Operand registers left in place
-------------------------------

The placed databases were compared by pins per 10 x 10 um bin, with taps
and fill left out. The band over the crossbar holds about 2,700 pins a bin
in the clean run's tile. With the 1,024 operand registers gathered onto
their last gates it rose to 2,800 to 3,040 pins in 19 bins, while the
north strip that the registers left fell to 740 to 1,300. The markers of
the stopped route lay in the same band (1,386 after its eleventh pass, all
at y 40 to 80 um).

Two builds were then placed side by side from the same floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - registers left in place
     - registers moved, other cells spread again around them
   * - bins over 2,800 pins, most pins in a bin
     - 2, 2,853
     - 0, 2,491
   * - operand registers to their last gate, mean
     - not measured (27.3 um before the move in the earlier build)
     - 3.3 um
   * - setup WNS at SS after the tree, flow check
     - +35.6 ps
     - +56.2 ps
   * - global route: M2, M3 use, wire
     - 63.1%, 61.0%, 462,647 um
     - 69.1%, 68.5%, not read
   * - repair at global route, end
     - +12.8 ps (scaled wires)
     - stopped at global route

The second build spread the other cells with the operand registers fixed
on their gates (a second global placement without initial placement). It
gained 20 ps after the tree, but its wires grew by the length from the
registers back to their pins, and M2 and M3 reached 69% and 68% at global
routing, more than the build that did not converge. It was stopped there,
and the first build was routed. A plain re-spread from the moved places
(global placement without initial placement, registers free) put the
registers back 27.8 um from their gates, as before the move.

The flow therefore leaves the operand registers where global placement
puts them (flow/odn_tile/global_place.tcl only stitches the chains now),
and keeps the other changes above.

.. list-table::
   :header-rows: 1

   * - figure, registers left in place
     - value
   * - global route: setup WNS at SS, flow check, platform wires
     - +2.0 ps
   * - global route: hold WNS at FF, flow check
     - +4.7 ps
   * - hold buffers at global route
     - 432, then 9
   * - detailed route, seven threads
     - 0 markers after 14 passes
   * - markers after each pass
     - 42,553, 22,297, 22,386, 4,606, 1,698, 764, 486, 267, 151, 78,
       50, 31, 31, 0
   * - routed, extracted: setup WNS at SS, func (flow check)
     - +7.2 ps
   * - routed, extracted: hold WNS at FF, func (flow check)
     - +2.4 ps
   * - cells, area, LVT share
     - 32,112, 4,958.7 um2, 27.3% (no SLVT)


Sign-off of the routed tile
---------------------------

``signoff run signoff/odn_tile.toml -j 3`` on that build (scratch checkout
of the flow, 17 minutes), every check run:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
           fail pending/setup/func/SS: nothing fails under the pending row
           odn_tile:slack:setup/func/SS: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 16 pins over; worst
           u_stage.g_entry[3].g_word[2].u_b_gate.u_icg/SE 0.3364 ns (at most 0.32)
   FAIL  record       setup_slack_ns: 0.007185, recorded as -0.070203
   SIGNOFF FAIL odn_tile (not signed off): 25 passed; failed: slack, record;
           open: electrical

(The slack line is the check's own summary of its 31 items; setup and hold
pass in func and shift at every corner, and the item that fails is the stale
pending row.) Sign-off's figures: setup slack +7.2 ps, hold slack +2.4 ps,
11.58 mW, 391,230 um of wire, 4,958.7 um2 of cells in a die of 9,934.9 um2.
The clean run's 235 slew pins at SS came down to 16, all of them the SE
pins of the 16 B-word clock gates of the staging entries, on one buffer of
``scan_mode``. The func SDC holds ``scan_mode`` at 0, and the flow SDC read
it the same way, so repair never saw that net. The flow SDC now leaves
``scan_mode`` free with its paths false, as the top's does, and the tile is
built again from synthesis with it.

Tile with scan_mode free
------------------------

The tile of commit 264b63a (flow SDC with ``scan_mode`` free under a 6 ns
bound) was built from synthesis on seven threads: global route +1.4 ps at
SS and hold +5.8 ps at FF in the flow's checks, M2 and M3 at 63.8% and
63.3%, 470,998 um of wire. Its detailed route took 33 passes and 2 hours
16 minutes, beside the top's build::

    43,957  22,806  22,575  5,394  1,961  942  429  288  246  212  155
       107      91      69     69     67   67   67   32   32   18   16
        16      15      15     15     15    5    5    4    4    4    0

``signoff run signoff/odn_tile.toml --only electrical,slack -j 10`` on it:
setup slack +0.6 ps at SS, hold +2.8 ps at FF, and no pin over the slew
limit at any corner. Both checks failed only on their pending rows, under
which nothing fails any more, so the tile's electrical row left
signoff/pending as the slack row had.

The full run followed, on the same build with the pending rows removed:
``signoff run signoff/odn_tile.toml -j 14 --record`` (8 minutes), every
check run::

    SIGNOFF PASS odn_tile: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

Its figures: setup +0.6 ps, hold +2.8 ps, 11.74 mW, 397,770 um of wire,
4,992.7 um2 of cells in 9,934.9 um2, 28,113 cells after synthesis. They are
recorded in runs/signoff.csv. The lock check said N/A because the scratch
checkout has no locked folder beside it; in the project's checkout it
compares. This is a scratch build of the committed flow, not the clean
`make signoff` run.

