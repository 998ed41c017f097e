Chaconne-ODN design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the boundaries and corners, the clock and power plans,
and the design's own hazards. Each row gives a failing case found in the plan,
its severity, the fix now in the specification or interface manual, and the
test or run that covers it. Test names are the bench runs (``+test=NAME``)
of the top testbench and the tile testbench.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tile 3 read its B words in slots 4 to 7. With the credit returned when
       an entry was freed, the refill was complete one cycle after it was
       needed, so one frame in four was idle (768 bits per cycle).
     - high
     - Credit when an entry starts draining; every tile's last word in slot
       4; at least 7 cycles from credit to the first fill word; cycle table
       for every tile in the specification.
     - tile bench ``workload`` at read latency 5 and 7 with tile 3's word
       order, with its port assertion on draining entries; top ``workload``
       figure (lowest tile)
   * - R2
     - With ``tck`` stopped, a ``trst_n`` pulse through a synchronizer did
       nothing, and after release two ``tck`` edges were lost, so TMS 0,1,0,0
       ended in Run-Test/Idle and the IDCODE read failed.
     - high
     - ``trst_n`` clears the TAP state, instruction and ``MBIST_CTRL``
       asynchronously.
     - top ``tap``: reset with ``tck`` stopped, IDCODE right after release
   * - R3
     - Memory BIST started on bank 2 during traffic fed its read data into
       tiles 0 to 3 with ``op_valid`` high, lost a buffered write and left
       later frames reading zeros.
     - high
     - Handover: both ports close, every accepted write and command is
       performed, then the grant switches the bank input mux. Memory BIST
       reads never produce fill words.
     - top ``mbist_traffic``: start mid-workload with the scoreboard on,
       banks rewritten, traffic resumed
   * - R4
     - A queued command read words 20 to 22 new and 23 old, because later
       write beats took bank 0's write slots before and after its frame.
     - high
     - Writes and commands are served in acceptance order through an order
       queue.
     - top ``ordering``: directed case and random interleaving
   * - R5
     - ``core_rst_n`` falling 0.3 ns into a cycle with a write handshake
       pending completed the transfer while the buffer was cleared.
     - medium-high
     - Synchronized assertion; ready outputs cleared one edge ahead of the
       data path; minimum reset lengths in the interface manual.
     - top ``resets``: reset in every phase of a transfer with both valids
       high, check that no handshake completes in reset
   * - R6
     - A schedule write during back-to-back commands waited for an idle
       state that never came; a base written after ``core_rst_n`` alone was
       lost in the core copy.
     - medium
     - Pending flag, command port closed, accepted frames drained, then
       loaded; reload after either reset.
     - top ``ahb`` (write during workload) and ``resets`` (each reset alone,
       then a command)
   * - R7
     - Row-major FP8 B puts b[k][n] at byte n mod 2 of lane 4k + n div 2, so
       a unit needing b[0][d] and b[1][d] needs a byte move that the plan
       gave only to transposed layouts.
     - medium
     - Bytes move wherever the stored order is not K-major (A transposed,
       B row-major).
     - top ``formats``: FP8 in all four layout combinations, distinct bytes
   * - R8
     - Loading A index 6 needed four beats that also overwrote A index 7,
       which a queued command still had to read.
     - medium
     - ``wr_word_en[1:0]``, one enable per word of a beat.
     - top ``ordering``: A index 6 written while a command on index 7 waits
   * - R9
     - One base per bank made A index 4 and B index 1 read the same word, and
       the indices needed 512 words of a 256-word bank.
     - medium
     - Separate A and B bases, 7-bit A and 5-bit B indices, addresses modulo
       256.
     - top ``ordering``: overlapping indices and base wrap-around
   * - R10
     - The tile analyzed with its M7 pins ideal left the M7 segments between
       the top's M8 landings in neither level's drop, about 0.15% in total.
     - medium
     - The tile's IR analysis is fed at the points where the top's M8 straps
       land on its M7 straps.
     - ``make tile-measure-ir``: the routed tile fed at the M8 landings of
       the top's grid (tiles 0 and 4), 14.5 mW (1.25 times the sign-off
       workload's 11.6 mW): VDD 0.599%, VSS 0.585% against 0.8%
       (runs/odn_tile_ir_VDD.png)
   * - R11
     - 3,800 um2 of synthesized cells at 52% gave a 102 x 73 um tile; the
       8 to 24% growth from scan to routing put it at 56 to 65%.
     - medium
     - The outline is sized from the trial run's area after placement and
       repair, with the clock tree added.
     - CI floorplan check on the placed tile (``make tile-check-floorplan``);
       the routed tile measures 52.93% (``make tile-measure-utilization``,
       runs/tile_signoff.rst gives its die area)
   * - R12
     - A monitor pin inside a full M1 to M6 obstruction has no access point,
       and one on M7 needs a via below M7 inside the keep-out.
     - medium
     - Signal pin on M4 to M6 at the keep-out's edge, obstruction cut back
       there only; supply pins on M7.
     - CI floorplan check (keep-out); the routed tile has no router marker
       and passes sign-off's routing check, and ``make tile-measure-keepout``
       finds no cell and no shape below M7 in the box (runs/tile_signoff.rst)
   * - R13
     - ``mon_alert`` had no budget, an unconstrained endpoint.
     - low
     - ``set_max_delay`` from the monitor pin, with its reason.
     - flow check for unconstrained endpoints; ``signoff --early``; the
       constrained check of the tile's full sign-off run, which notes
       ``mon_alert`` as timed by set_max_delay alone (runs/tile_signoff.rst)

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With frames on a fixed 8-cycle grid the fill side never gained on the
       drain side. A B fragment written between two commands (four words in
       one bank, three write slots) held the next frame by a cycle, and no
       later frame won it back.
     - high
     - A frame may start in the cycle after slot 4 of the previous one, so
       reads run ahead until the staging entries are full; the reserve then
       absorbs a frame held behind writes.
     - top ``workload`` with B-fragment writes; figure at 1,024
   * - S2
     - A second AHB write during a configuration load could be copied half
       old and half new, or lost when the acknowledge cleared the only
       pending flag.
     - medium
     - A snapshot held from request to acknowledge; a write during a load
       keeps ``PENDING`` set and causes another load; ``cmd_ready`` stays low
       until the last one.
     - top ``ahb``: second write during a load
   * - S3
     - With ``hreset_n`` asserted alone and another slave driving
       ``ahb_hready``, an address phase to this block was lost in reset but
       later answered OKAY.
     - medium
     - An address phase seen in reset is answered with the ERROR response;
       ``ahb_hreadyout`` is high when none is pending.
     - top ``ahb``: ``hreset_n`` alone with the bus running
   * - S4
     - A memory BIST request with one command in flight, one queued and a
       write accepted after it never got its grant, because only frames in
       flight and the write buffer were drained.
     - medium
     - Every accepted write and command is performed in order before the
       grant.
     - top ``mbist_traffic``: request with that mix of traffic

Findings of the trial runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - At the top, ``wr_valid`` and ``cmd_valid`` feed the write buffer count,
       the command queue and the order queue through five to eight gates
       after the 445 ps input budget, -38 ps at placement before any clock
       tree.
     - medium
     - Open: an input register stage in ``odn_wrport`` and ``odn_cmdq``, with
       the ready outputs counting the beat in flight.
     - top trial run (runs/top_trial.rst)
   * - T2
     - Sign-off's electrical check needs a buffer at each of the 8,200 operand
       ports, which a tile flush with the die edge leaves no room for.
     - low
     - An operand strip of 1.89 um between each tile row and its die edge;
       the tiles sit 2.2 um inside the edge.
     - top trial run (runs/top_trial.rst)
   * - T3
     - A write of 3 to ``CTRL.SCHEDULE`` could be answered with ERROR only
       from ``ahb_hwdata`` in the same data phase, with no time left inside
       the 1.0 ns input and output budgets.
     - low
     - The write is answered OKAY and leaves ``SCHEDULE`` unchanged.
     - top ``ahb``
   * - T4
     - Only ``trst_n`` cleared ``MBIST_CTRL``, so a board with TRST tied high
       could leave memory BIST requested after a TMS reset.
     - low
     - Test-Logic-Reset, by either means, clears ``MBIST_CTRL``.
     - top ``tap``
