Chaconne-ODN verification
=========================

Both levels are verified by self-checking testbenches written from the
interface manual and the specification, against a reference model
(``model/odn_model.sv``) that gives every tile's operands in every frame
cycle from the accepted writes, commands and configuration. The benches run
under ``signoff run ... --only bench`` in Verilator; each run ends with
``BENCH PASS`` and has a watchdog.

Neither bench judges an output before the reset has reached it, because a
gate-level run starts from random flop values. Counted from the first rising
edge of ``core_clk`` after ``core_rst_n`` falls, the tile's ``fill_credit`` is
judged from the third edge and its ``op_valid`` and operands from the fourth.
At the top the reset first passes the synchronizer and the top's own stages
(Chaconne-ODN specification, Reset lengths), so the operands are judged from
the eighth edge. From then until release, ``op_valid`` must be low and the
operands zero. A reset shorter than these counts is followed to the same
edge.

Top testbench
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``workload``
     - back-to-back commands with random operands on all tiles and
       concurrent writes, B fragments written between commands; prints the
       lowest tile's operand bits per cycle over the steady window
   * - ``formats``
     - BF16 and FP8, all four layout combinations and all three schedules,
       with distinct bytes
   * - ``ordering`` (two seeds)
     - writes and commands on one bank word in both orders, A index 6
       written while a command on index 7 waits, overlapping A and B indices
       and wrapping addresses, random interleaving with shared edges
   * - ``ahb``
     - every register and reset value, ERROR cases, IDLE, BUSY, bursts,
       another slave's wait states, configuration writes under load with a
       bounded wait and a second write during a load, ``hreset_n`` alone
       with the bus running
   * - ``tap``
     - IDCODE from Test-Logic-Reset and by instruction, BYPASS, a paused
       data scan, ``MBIST_CTRL`` read-back and its clear in Test-Logic-Reset,
       ``trst_n`` with ``tck`` stopped and IDCODE right after it
   * - ``mbist``
     - memory BIST on all eight banks through the TAP
   * - ``mbist_traffic``
     - memory BIST asked for during the workload and with a command in
       flight, one queued and a write behind them; banks rewritten and
       traffic resumed; ``trst_n`` and a core reset during a test; two
       ``CTRL`` writes stepped through 16 ``hclk`` periods around the return
       of the ports, with a beat and a command waiting on them and
       ``core_clk`` at 2.5 ns; a ``CTRL`` write, a ``STATUS`` read and a
       second ``CTRL`` write 4 to 8 ns before the ports reopen, with
       ``core_clk`` at 2.1 to 4.0 ns
   * - ``resets`` (random start state)
     - each reset alone at its minimum length in mid-traffic with an access
       in the first cycle after it, a core reset in eight phases of a write
       and a command transfer, all resets together and in pairs
   * - ``crossing``
     - resets at their minimum length in each cycle of the configuration
       handshake, and ``hreset_n`` 0 to 5 ``hclk`` periods after two
       register writes with ``core_clk`` at 2.4 and 3.9 ns; a ``CTRL``
       write stepped across the end of the reload after a core reset, and
       an ``A_BASE`` write across the end of a load held by queued commands
       at 2.1 to 4.0 ns

Tile testbench
--------------

The tile bench plays the top's fill side with the credit rule. Its
``workload`` run covers read latencies of 5 and 7 and the word order of tiles
0 and 3, with an assertion at the tile's ports that no fill word reaches an
entry still draining. ``formats``, ``order``, ``credits`` and ``reset``
cover the 24 format, layout and schedule combinations, random word order,
the credit count after reset and a reset in mid-traffic.

Mutants
-------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
on the RTL with the write and command port register stage gave (run
"functional checks, port register stage" in the runs table):

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - odn_tile
     - 30 of 30
     - 18 of 20
   * - odn_top
     - 30 of 30
     - 18 of 20

At the top one further control mutant (``odn_seq``, ``low_pending`` stuck at
0 in the logic of ``issue_high``) was proved equivalent and is not counted.
Survivors, each with the reason that the bench does not catch it:

* ``odn_stage``, ``written`` without the B write enables: an entry still
  moves from empty to filling on its first A word, before the pair can be
  complete, so the ports see no difference.
* ``odn_tile_ctrl``, ``frame_last`` without ``active``: the frame counter is
  held at zero whenever no entry drains, so the term is redundant.
* ``odn_ahb``, ``load_start`` without ``~bus_reset`` (mutant 98): in a bus
  reset the mutant takes a new snapshot from the registers, which the reset
  has already cleared. Its core copy differs from the RTL's only when the
  core copies the withdrawn request during the reset, and it then holds the
  reset values where the RTL holds those of the withdrawn write. A command
  accepted after ``hreset_n`` falls may use either, and the reload after
  the reset gives both the reset values, so the ports show no difference
  that the interface manual rules out.
* ``odn_ahb``, ``snapshot_a_transposed`` loaded in every cycle (mutant
  100): its torn copy reaches the core only while ``cfg_hold`` is high.
  The copy waits until the command port's ready registers are closed, so
  no command uses it.

Both ``odn_ahb`` mutants survive sign-off's mutant check on the present RTL
(run "RTL mend, bench and proofs", control logic 18 of 20 at the top with
survivors 98 and 100), and a Verilator build of the bench with each
mutant's copy of ``odn_ahb`` passed every run. Both break the rule that the
snapshot is held stable while the core may copy it, which lies inside
``odn_ahb``, and the bench reads the ports alone. The snapshot proof
catches both (Configuration snapshot, below). ``make snapshot-proof``
proves the rule on the RTL in 84 s, and ``make snapshot-proof-bad`` ends
with a counterexample for each mutant in 2 s or less.

Two bench cases were added earlier for these orders and timings, as checks
of the specified behaviour: in the tile's ``order`` run each pair's four B
words arrive before its A words and the reverse, which puts B-only writes
into every entry; in the top's ``ahb`` run ``hreset_n`` is pulsed for the
minimum length 1 to 7 ``hclk`` cycles after a register write, while the
load is held behind queued commands, and the registers must read back at
their reset values. Neither fails with its mutant in. For the tile's two
mutants, miters against the RTL were proved
equivalent at the ports with SymbiYosys (``abc pdr``) under the credit rule
and the reset minimums; those proofs were run outside the repository.

The two ``odn_ahb`` mutants have proofs of their own in the repository
(``make mutant-proofs``, in CI). scripts/formal_mutants.py writes each
mutant's copy of the RTL, and a miter (tests/cases/formal) runs it beside
the RTL from the same arbitrary start state, with the edges of both clocks placed freely under
these assumptions: ``hreset_n`` low for at least 8 ``hclk`` edges and the
core reset for at least 16 ``core_clk`` edges each time, both asserted at
power-up, ``scan_mode`` low, and 2 or 3 ``core_clk`` edges in every
``hclk`` period (the nominal 889 ps and 2 ns). The AHB inputs and
``cfg_idle`` are free. ``abc pdr`` with ``aigsmt z3`` proved, with the
times of one ``make mutant-proofs`` run on two threads:

.. list-table::
   :header-rows: 1

   * - mutant
     - proved
     - time
   * - 98
     - every output equal in every cycle
     - 272 s
   * - 100
     - the AHB outputs and ``cfg_hold`` equal in every cycle, the
       configuration outputs equal whenever ``cfg_hold`` is low
     - 81 s

Mutant 100 is not equivalent at the module's ports: a register write that
lands during a load handshake reaches ``cfg_a_transposed`` while
``cfg_hold`` is high (task ``mutant_100_every_cycle``, a kept
counterexample). Mutant 98 differs only when ``core_clk`` gives fewer than
two edges in an ``hclk`` period, that is at a ``core_clk`` period above
1.0 ns, which a stretched clock can reach; the bad case
``mutant_98_bad`` lets ``core_clk`` stop and finds a difference in
``cfg_schedule``. One-cycle ``hreset_n`` pulses (``mutant_100_bad``) make
mutant 100 differ; mutant 98 stays equal under them at nominal clocks.
``make mutant-proofs-bad`` fails unless each of the three bad cases ends
with a counterexample. The synchronizers are modelled without
metastability; only the free placement of the clock edges covers sampling
on either side.

The same probe found a weakness of the RTL itself, which the next
section bounds.

Configuration copy
------------------

``make copy-proofs`` (in CI; the times below are from one run on two
threads) proves on the RTL of ``odn_ahb`` alone that
whenever ``cfg_hold`` is low, and no write or bus reset is still on its
way to the core (``busy`` and its two synchronizer stages low), every
configuration output equals its register. The interface manual allows the
old copy until then, since commands accepted before a load use the old
values. The assumptions are those of the mutant proofs, with the number
of ``core_clk`` edges in an ``hclk`` period set per task. The four control
fields and bit 0 of every byte of both bases are compared; the full
64-bit compare did not end in 900 s. Every base bit has the load enables
of the control fields and the byte lanes differ only in their address
decode, so one bit per byte stands for the rest by that argument, not by
the solver.

.. list-table::
   :header-rows: 1

   * - task
     - ``core_clk`` edges per ``hclk`` period
     - result
   * - ``nominal_lanes``
     - 2 or 3
     - proved (237 s)
   * - ``stretched_lanes``
     - 1 to 3
     - proved (221 s)
   * - ``slower_lanes``
     - 0 to 3, never two empty periods in a row
     - proved (223 s)
   * - ``stopped_control`` (bad case)
     - 0 to 3, stops allowed
     - counterexample (10 s)
   * - ``nominal_every_write`` (bad case, writes in flight not excused)
     - 2 or 3
     - counterexample (57 s)

The stopped case fails by a bus reset in the middle of a load: the
withdrawn request is still held in the core's synchronizer when the reset
ends, the core loads the old snapshot on it and acknowledges, and the bus
side takes that acknowledge as the answer to the request that it raises
right after the reset; ``cfg_hold`` then falls with the old configuration.
With two empty ``hclk`` periods in a row allowed, a run outside the
repository failed by a similar sequence, so the copy is correct up to a 4 ns ``core_clk`` period with no margin
beyond it. The Chaconne-ODN integration notes, Resets, state that limit
for the chip. The excuse for writes in flight reads ``busy`` inside the
design, so a fault that held ``busy`` high for good would make the
property hold vacuously; no cover or liveness check was run.

The sign-off command's own proof of the ``frame_last`` mutant depends on the
machine's load: run at ``-j 2`` it proved the mutant equivalent in 18 s and
replaced it (19 of 20), and at ``-j 4`` it ran out of time and the mutant
survived.

Configuration snapshot
----------------------

``make snapshot-proof`` (in CI) proves on the RTL of ``odn_ahb`` alone that
the snapshot registers never change on an ``hclk`` edge while the core may
copy them, which is the specification's rule that the data is held stable
from request to acknowledge. The core may copy while the request or either
of its two stages in ``u_request_sync`` is high. The acknowledge is left
out of this condition, because the core copies only on an edge at which its
synchronized request is high. A core reset clears the acknowledge while the
stages may still hold the old request, and the bus side may then take the
next snapshot. The stages are therefore excused in a core reset up to two
edges before its minimum length, by which time they have followed the
request. Without that excuse the RTL fails in this way, with no copy at
risk.

The assumptions are those of the copy proof's ``slower_lanes`` task, with
0 to 3 ``core_clk`` edges in an ``hclk`` period and never two empty periods
in a row, which is the 4 ns limit of the Chaconne-ODN integration notes,
Resets. The check starts at the first release of ``hreset_n``. Bit 0 of
each base byte is compared, by the argument of the copy proof, because the
full width took over 300 s.

``make snapshot-proof-bad`` (in CI) runs the same property on the copies of
mutants 98 and 100 from scripts/formal_mutants.py. It searches with ``abc
bmc3`` up to 100 steps on one clock waveform that the assumptions allow,
``core_clk`` at the ``hclk`` period and rising halfway between two ``hclk``
edges, because with free clock edges ``abc pdr`` did not always end within
300 s. A counterexample on that waveform is one under the full
assumptions. The times below are from one run of both targets, one task at
a time:

.. list-table::
   :header-rows: 1

   * - task
     - design
     - result
   * - ``snapshot``
     - RTL
     - proved (84 s)
   * - ``snapshot_mutant_98`` (bad case)
     - mutant 98
     - counterexample at step 53 (2 s)
   * - ``snapshot_mutant_100`` (bad case)
     - mutant 100
     - counterexample at step 25 (1 s)

In the mutant 98 trace a bus reset withdraws a load request before the core
has copied it (``cfg_idle`` low), and on the next ``hclk`` edge the mutant
loads the reset values while the request is still in the core's second
stage. In the mutant 100 trace a ``CTRL`` write lands on the edge that
starts a load, and its ``A_TRANSPOSED`` enters the snapshot one edge later
with the request high. The two counterexamples show that the check is
reached. No cover was run.

Memory BIST control crossing
----------------------------

``make mbist-control-proof`` (in CI) proves on ``odn_mbist`` alone that a
test starts only on the choice (``ALL``, and ``BANK`` or bank 0) of one value
that ``MBIST_CTRL`` held with ``ENABLE`` set, and that the choice stays fixed
during the test apart from the step to the next bank of an all-banks test.
The harness drives the control inputs from a free register that is updated
at most once in three ``core_clk`` edges and may be cleared to 0 by
``trst_n`` on any edge, also right after an update. On the edge of each
change every bit takes the old or the new value on its own. Core reset,
grant and the bank mismatches are free. The model leaves out two flops that
sample one bit on one edge and resolve apart, metastability that lasts to
the next edge, and a clear so close to an update that one sample mixes old,
new and cleared bits. abc pdr proves it in under a second.

``make mbist-control-proof-bad`` takes the choice straight from the control
inputs, as the RTL did before the fix named in the specification (RTL
freeze), and ends with a counterexample in which a start right after a
core reset reads some bits of the old value and some of the new. Runs
outside the repository also gave counterexamples for the RTL before the fix
and for a copy that starts after two equal samples instead of three (an
update followed by a clear on the next edge).

Stretched core clock
--------------------

Two cases of the top bench run ``core_clk`` slower than one edge in an
``hclk`` period, within the 4 ns that the Chaconne-ODN integration notes,
Resets, allow while ``hreset_n`` can be asserted. In ``crossing``, a
``CTRL`` and a ``B_BASE`` write are followed 0 to 5 ``hclk`` periods later
by ``hreset_n`` at its minimum length, at 2.4 and 3.9 ns. ``STATUS.PENDING``
must then clear, the registers must read back at their reset values, and
two commands must use them. In ``mbist_traffic``, at 2.5 ns, a beat and a
command wait on the ports while memory BIST holds them. ``ENABLE`` is
cleared while ``CTRL`` is written twice back to back (schedule 1, then
schedule 2 with ``A_TRANSPOSED``), one ``hclk`` period later in each of 16
steps. The beat and the command are taken on the reopening edge, beat
first, and the command's operands must match one configuration that the
registers held.

A write made during a load is one that follows a ``STATUS`` read of
``PENDING`` = 1 with no waiting command taken since the load began. The
bench then no longer allows the value that the write replaced for any
command accepted after it, which is the interface manual's rule that
``cmd_ready`` stays low until the last load is complete. The three cases
that do this (``write_during_reload``, ``write_during_held_load`` and
``writes_at_reopening``) each fail if no write lands in a load. In the run
"RTL mend, bench and proofs" of the runs table they landed 60 of 60, 10 of
15 and 28 of 30 times, and each failed on the RTL before the fix. There the
reopening case did not hit its window at 3.6 ns, and at 4.0 ns only once.

When no ``core_clk`` edge falls between the rise of ``busy`` and that of
the request, which are one ``hclk`` period apart, both reach the core on
the same edge. The core copies the snapshot only after ``cfg_hold`` has
been high for one edge, so the command port's ready registers are closed
when the copy lands. At 889 ps the request arrives at least two edges after
``busy``, so the wait adds no edge there. Above 2 ns it can add one. In
mutant 100 the copy can carry ``A_TRANSPOSED`` of the second write with the
schedule of the first (``CTRL`` = 0x05), which the registers never held.
That copy lands only while ``cfg_hold`` is high and is replaced before
``cfg_hold`` falls, so no command uses it. The mutant miter compares the
configuration only while ``cfg_hold`` is low. Run outside the repository
on the RTL before the mend, with 1 to 3 ``core_clk`` edges in an ``hclk`` period, it still proved
(87 s), and it did so with 0 to 3 edges and never two empty periods in a row
(130 s). The mutant 98 miter with 1 to 3 edges did not end within 1,500 s.

Each case was run in a Verilator build of the bench with the RTL and with
each mutant's copy of ``odn_ahb`` from scripts/formal_mutants.py (run "RTL
mend, bench and proofs"):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mutant 98
     - mutant 100
   * - ``crossing``
     - passed
     - passed
     - passed
   * - ``mbist_traffic``
     - passed
     - passed
     - passed

The other eight runs of the bench pass with both mutants as well, so on the
present RTL the bench catches neither mutant 98 nor mutant 100.

In the ``crossing`` case the core copies the withdrawn request during the
reset in several steps, as a probe of the copy showed in a build outside
the repository, so the case reaches mutant 98's difference. That
difference stays behind ``cfg_hold`` and ends with the reload.

Coverage
--------

``signoff run ... --only coverage`` runs all runs of each level's bench with
line and branch coverage, in CI (``make ci-bench``) and in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - odn_tile
     - 105 of 105
     - 34 of 34
   * - odn_top
     - 532 of 536 (99.25%)
     - 270 of 281 (96.09%)

At the top the uncovered lines are the setting of a memory BIST fail bit,
which needs a faulty bank that the bench cannot make without reaching inside
the design, and the TAP's Pause-IR and Exit2-IR states.

Own checks
----------

``scripts/fourstate.sh`` runs a four-state Icarus simulation of both levels
from an all-unknown start, with the resets at their minimum length, and
fails if any control output is unknown after reset; ``--bad`` shows it
failing on a copy with one reset removed. ``scripts/check_floorplan.tcl``
holds the placed tile to the floorplan targets and rejects the bad case in
``tests/cases/``.

Netlist checks
--------------

The checks below ran on the final netlists of both levels built by ``make
signoff`` from a clean checkout (run "release 1.0", runs/release_1_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - each level's bench on its synthesized and final netlists, from
       random and all-one start states (sign-off's gatesim)
     - passed at both levels, 10 of 10 items at the tile and 20 of 20 at
       the top
   * - equivalence of the final netlist with the synthesized one
       (sign-off's equiv)
     - passed at both levels
   * - scan shift through every chain (``make scan-shift-tile``, ``make
       scan-shift-top``)
     - 4 of 4 chains of the tile, and 40 of 40 at the top: the 32 tile
       chains through the tiles' netlists and the top's chains 32 to 39.
       The broken-chain case of each level was rejected.
   * - March B on all eight banks through the TAP, top netlist with the
       tile's routed netlist in all eight places (``make mbist-netlist``)
     - 8 of 8 banks passed (1,517 s). With a stuck cell in bank 5, and the
       tiles from the RTL, that bank alone failed.
   * - four-state reset simulation of the netlists (``make
       fourstate-netlist``)
     - passed at both levels (tile 5 of 5, top 9 of 9 with ``tck`` running
       and stopped), and the bad case was rejected

Scan shift and memory BIST are zero-delay Icarus simulations with 10 ps on
each flop output, so they show the order and connection of the chains and
the function of the test, and timing is left to the shift and mbist modes
of static timing. The memory BIST run takes the banks as a behavioural
model; its stuck-cell case takes the tiles from the RTL, since it tests the
top's BIST logic and banks.
