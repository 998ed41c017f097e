Functional checks, port register stage
======================================

Runs of ``signoff run signoff/LEVEL.toml -j 1 --only
lock,design,bench,coverage,mutants`` on the RTL with the write and command
port register stage (Chaconne-ODN specification, Write port and command
queue) and the benches that judge outputs only once reset has reached them.
Verdict of each: SIGNOFF PARTIAL, every check run passed.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants, all
     - mutants, control
     - time
   * - odn_tile
     - 1,024 bits a cycle
     - passed (3 of 3 items)
     - passed
     - 30 of 30
     - 18 of 20
     - 6 min
   * - odn_top
     - 1,024 bits a cycle
     - 526 of 530 (99.2%)
     - 268 of 279 (96.1%)
     - 30 of 30
     - 18 of 20 (90%)
     - 65 min

Surviving control mutants, as the runs print them:

* odn_tile: ``rtl/odn_stage.v:80``, ``|b_write[4*entry+3:4*entry]`` stuck at
  0 in the logic of ``u_stage.g_entry[2].written``; ``rtl/odn_tile_ctrl.v:37``,
  ``u_ctrl.active`` stuck at 1 in the logic of ``u_ctrl.frame_last``.
* odn_top: ``rtl/odn_ahb.v:164``, ``u_ahb.bus_reset`` stuck at 0 in the
  logic of ``u_ahb.load_start``; ``rtl/odn_ahb.v:177``, ``u_ahb.load_start``
  stuck at 1 in the logic of ``u_ahb.snapshot_a_transposed``.

The reasons that no port-level test catches them are in the verification
plan, Mutants. The early sign-off of the top on the synthesized netlist
(``--early``) passed lock, exceptions, constrained and sdc on the same RTL.
