RTL mend, bench and proofs
==========================

Three faults of the top's RTL broke rules of the Chaconne-ODN interface
manual. Two are in the configuration load of ``odn_ahb`` and one in the
memory BIST control crossing of ``odn_mbist``. The specification, RTL
freeze, gives the reasons, and commit d031349 carries the mend.

Cause and fix
-------------

A write whose address phase is sampled on the ``hclk`` edge at which the
acknowledge of a load arrives found ``busy`` low for one period, because
``pending`` is set only on the edge after the address phase. The core saw
the gap through its synchronizer, ``cfg_hold`` fell, and ``cmd_ready``
opened for two cycles with the old copy. ``busy`` now also counts the
accepted write's address phase.

At ``core_clk`` periods above 2 ns, ``busy`` and the request can reach the
core on one edge. The core then copied the snapshot on the edge at which
``cfg_hold`` rose, while the command port's ready registers still loaded
from the old value. When memory BIST had just returned the ports, a
command was accepted on the copy's edge, between two loads. The copy now
waits until ``cfg_hold`` has been high for one edge (``cfg_held``).

``odn_mbist`` took ``ALL`` and ``BANK`` straight from the TAP's register
when a test started. A start right after a core reset is timed by the
reset, not by the TAP update, so each bit could take the old or the new
value. The five bits of ``MBIST_CTRL`` now pass through one ``odn_sync``,
and a test starts only when the synchronized value has held for three
edges. Two are not enough, because ``trst_n`` can clear the register on
the edge after an update.

Bench
-----

Three cases of the top bench follow the interface manual's rule: a write made
during a load (``STATUS.PENDING`` read as 1 just before, no waiting command
taken since the load began) takes the value it replaced out of what later
commands may use. ``signoff run signoff/odn_top.toml --only design,bench
-j 4``:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - failures
   * - before the mend (commit 7ca88d2's RTL, new bench)
     - FAIL, 13 of 15 items, 492 s
     - ``crossing``: "frames of a command not of CTRL = 1e, written in
       the reload 10.376 ns after core_rst_n rose" and "frames of a
       command not of A_BASE[5] = 83, written in a held CTRL load 146.000
       ns after it, core_clk 2.10 ns"; ``mbist_traffic``: "frames of the
       command not of CTRL = 00, written after 08 during its load, 4.885
       ns before the ports reopened, core_clk 2.10 ns"
   * - commit d031349
     - PASS, 15 of 15 items, 438 s
     -

On the mended RTL the writes landed in a load 60 of 60 times in
``write_during_reload``, 10 of 15 in ``write_during_held_load`` and 28 of
30 in ``writes_at_reopening``. The mended ``odn_ahb`` alone, put into the
old tree, passes all three cases. The reopening case never hit its window
at 3.6 ns on the old RTL, and hit it once at 4.0 ns.

Proofs
------

``make mbist-control-proof`` proves on ``odn_mbist`` that a start takes the
choice of one register value with ``ENABLE`` set (abc pdr, under 1 s), and
``make mbist-control-proof-bad`` gives a counterexample in which a start
after a core reset reads a mixture. Outside the repository the same proof
failed on the RTL of commit 7ca88d2 and on a copy that starts after two
equal samples instead of three.

The proofs of ``odn_ahb`` on the mended RTL (``make mutant-proofs
copy-proofs``, two threads): ``mutant_98`` 303 s, ``mutant_100`` 139 s,
``nominal_lanes`` 232 s, ``stretched_lanes`` 242 s, ``slower_lanes`` 321 s,
all proved. The four-state simulation (``make fourstate fourstate-bad``)
passed 5 of 5 at the tile and 9 of 9 at the top, with ``tck`` running and
stopped, and rejected its bad case.

Coverage and mutants
--------------------

``signoff run signoff/odn_top.toml --only design,bench,coverage,mutants -j
4`` on commit d031349 ended in SIGNOFF PARTIAL with all four checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 15 of 15 items, 1,074 s
   * - coverage
     - lines 532 of 536 (99.25%), branches 270 of 281 (96.09%)
   * - mutants
     - all 30 of 30; control 18 of 20, one proved equivalent; survivors 98
       and 100 of ``odn_ahb``

Mutant 100 survives since the mend. Its torn snapshot reaches the core only
while ``cfg_hold`` is high, and with the copy now waiting for the ready
registers to close, no command uses it. A Verilator build of the bench with
each mutant's copy of ``odn_ahb`` passed every run, for mutant 98 and for
mutant 100. A check inside the bench on the snapshot registers caught both,
but sign-off's design check rejects a bench that reaches inside the design
("bench/inside: 9 places where the bench reaches inside the design") and its
mutant check could not build it, so it was taken out again. The rule that
both mutants break, a snapshot held stable while the core may copy it, is
now a proof of its own: ``make snapshot-proof`` proved it on the RTL in
84 s, and ``make snapshot-proof-bad`` gave a counterexample for mutant 98
(step 53, 2 s) and mutant 100 (step 25, 1 s).

The CI rehearsal of commit d031349 (``.ci/run`` in a fresh clone with an
empty HOME, beside the tile's build) passed with "ci: 10 passed" in 2,243 s.
Its bench rule measured the tile at 105 of 105 lines and 34 of 34 branches,
with mutants 30 of 30 and 18 of 20 control (one proved equivalent), and the
top as in the table above. The top's bench, coverage and mutants took
2,103 s of that time.

Not run
-------

No layout of the mended RTL has ended. The top's build on it is recorded in
runs/top_after_release.rst.
