Top: leaf clock buffers and clock layers, judged at global route
================================================================

The routed top (runs/top_route.rst) fails setup by 1,331.7 ps and hold by
724.3 ps at SS, with leaf clock wires of up to 1.5 ns slew. These runs
start from the top's placed database of that build (same tile views) and
change only the clock tree step and global routing, in a scratch copy of
commit eebfcbb; no flow file is changed yet and nothing was routed in
detail. Single threads for the comparison, three for the flow's stages.

What was found in the routed top's clock tree
---------------------------------------------

The registers behind ``u_fill.g_bus[2].u_gate`` lie on both sides of banks
2 and 6 (x 278.6 to 358.5 um, y 143.9 to 175.8 um). The tree builder puts
each leaf buffer on its branch point; where that falls inside the bank
pair, the legaliser sets it at the bank's east edge (x 322.5 um), so
``clkbuf_4_5__f_u_fill.g_bus[2].u_gate.gated_clk`` drives seven registers
at x 278.6 to 283.1 um from 40 um away, across the bank. With the clock
nets free to take M2 and M3, such leaf wires are what reached 1.5 ns of
slew.

Changes tried
-------------

* In flow/odn_top/clock.tcl, before the bank clock buffers: every leaf
  buffer (a ``clkbuf_*`` cell that drives only registers and clock gates)
  more than 10 um from the centre of its sinks is moved to that centre,
  then legalised with the rest. 84 leaf buffers moved.
* In flow/odn_top/grt.tcl: ``set_routing_layers -clock M4-M7``.

Results
-------

Each row is one session: the clock tree database, the functional SDC,
the global route of that session (``-allow_congestion``) and its
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - routed top's clock tree and routing layers
     - both changes
   * - setup WNS at SS (ps)
     - -1,021.7
     - -187.4
   * - setup TNS at SS (ps)
     - -119,967.9
     - -14,417.8
   * - hold WNS at SS (ps)
     - -683.1
     - -63.3 (-75.1 with SS and FF loaded)
   * - pins over the 320 ps slew limit at SS
     - 1,129
     - 208
   * - global route overflow
     - some (GRT-0115)
     - none
   * - setup WNS at SS after the tree, placement parasitics (ps)
     - -129.6
     - -133.0

Worst setup path with both changes: ``u_seq.read_slot[3]`` to
``u_fill.g_row[0].word[114]``, through a BUFx2 that drives 37.6 fF at
313.9 ps of slew, a net that the repair after global routing would
buffer. The worst hold path at FF is a clock skew of 100 ps between
``u_fill.g_bus[4]`` and ``u_fill.g_repeat[4]``, which hold repair after
global routing would mend. The worst slew is still at the clock gates' SE pins (5.3 ns): they
hang on ``scan_mode``, one BUFx2 for 48 clock gates and 8 tile pins across
the die, and the flow SDC keeps ``scan_mode`` at 0 by case analysis (only
``scan_en`` is set free), so no repair buffers that net.

Also seen
---------

* The flow's global route stage with both changes ran pin access first and
  ended with 6 overflows over bank 2 (GRT-0116); with ``-allow_congestion``
  the stage then stopped in its own incremental route after power
  recovery, and the figures above come from sessions of their own.
* In a session with the flow SDC and both corners, repair after global
  routing (repair_design: 1,159 buffers on 537 nets, then repair_timing)
  stopped with GRT-0228 (an edge usage of 65,534) in the router's
  incremental update, at -537.2 ps on ``u_fill.g_repeat[0].a_word[48]``.
  That session timed setup at -1,309.5 ps before repair, where the
  functional SDC reads -187.4 ps; the flow SDC leaves the MBIST select and
  the scan enable free, and which of its paths is that far off was not
  read.
* Timing read back from the written route guides (``read_guides``) gave
  -18.5 ps and -88.5 ps, far from the session's own figures, so figures
  here come only from the session that routed.

Next top run: both changes, ``scan_mode`` set free in the flow SDC as
``scan_en`` is, and a repair after global routing whose incremental route
completes.
