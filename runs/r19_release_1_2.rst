r19: the release run of 1.2
===========================

r19 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit eb9d38c, placed beside the locked files, on 8 threads, the Makefile's default. It built the layout from synthesis to GDS and its views, then ran the sign-off command with four jobs and --record while the project's checks ran beside it. It took 1 hour 45 minutes. Sign-off read SIGNOFF PASS, and the project's checks passed but for the view comparison, which failed on rpt_ready's model arcs, so make ended with exit 1. Later commits change the documents, the run records, the pending list's wording, the excerpt, the unit benches of the front end and the register file, and the SRAM clock report (see the last section).

Layout
------

Synthesis gave 99,112 cells and 14,741 registers. The layout came out byte for byte as layout L3 of run r18 (8_vt.def with the SHA-256 24b2c289d4af50e89a4e8edd16d9e28819b0c46026d93be20cd56ea36097bbff), so the flow's figures of L3 are this run's: 53.97% starting utilization in the frozen outline, 5 tracks of overflow at global route with none short, no router violation, and +19.1 ps of setup at SS and +13.4 ps of hold at FF in the flow's own timing after the threshold swap, with 6.8% of the cells on SLVT.

Sign-off
--------

The command read SIGNOFF PASS with 29 checks passed. Lock compared the testbench, the cases and the limits with the locked files and passed 3 of 3 items. Frozen, antenna, rebuilt, levels and record had nothing to judge, and record wrote runs/signoff.csv. The whole report is in signoff/excerpts/r19_release_run.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 1.2 (r19)
   * - setup slack, functional mode at SS
     - +21.5 ps
     - +22.3 ps
   * - hold slack at FF, at SS
     - +12.6 ps, +31.7 ps
     - +12.7 ps, +35.0 ps
   * - setup slack, shift mode at SS
     - +735.7 ps
     - +742.0 ps
   * - port skew, clock skew, clock slew
     - 22.9 ps port skew, the others not given in the r16 record
     - 8.8 ps, 25.6 ps, 23.7 ps
   * - mean clock arrival at the registers, SS
     - 253.8 ps
     - 282.3 ps
   * - static drop at SS
     - 1.04%
     - 1.05% (6.59 mV)
   * - power over the workload window at SS
     - 26.98 mW
     - 26.92 mW
   * - coverage, lines and branches
     - 99.4%, 98.3%
     - 99.4%, 98.6% (99.4% and 98.3% by the design's own bench)
   * - mutants, all and control
     - 86.7%, 95.0% by the design's own bench
     - 90.0%, 100% (83.3%, 95.0% by the design's own bench)
   * - DRC
     - no marker in a judged rule
     - no marker in a judged rule (88 of 437 windows)
   * - faults
     - report_gate_stuck_open on 1.0, sram_gates_removed on 1.1
     - 4 of 4: report_gate_stuck_open, root_enable_stuck, sram_gate_open, root_wake_no_startup

Mutants 19, 22 and 23 survived. They are in arithmetic and dispatch logic that release 1.2 did not change (runs/r05_mutant_survivors.rst keeps the earlier analysis of such survivors). The extra benches caught the two mutants of the wake logic that the design's own bench misses, as in the gate checkers' first run.

Project checks
--------------

.. code-block:: text

   SCAN CHAINS PASS / SCAN CHECK PASS          14741 scan flops, 16 chains
   RESET CHECK PASS                            RTL, synthesized and placed netlists
   equivalence: exit 0 after 119 s
   PASS slvt_share 6.81% (limit 35%)
   PASS gating_share 99.20% (14623 of 14741 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 53.97% inside the frozen outline
   PASS idle_power_ratio 10.0% of full load at SS (limit 15%), 2.1% at TT
   PASS partial_power_ratio 42.1% of full load at SS (limit 50%), 37.0% at TT
   FAIL: ss: 4 port arcs missing or outside 2.0 ps      (rpt_ready, the models pessimistic)
   FAIL: ff: 3 port arcs missing or outside 2.0 ps
   PASS: the LEF equals release 1.1's
   2186 arcs moved by more than 2.0 ps, listed in build/csi_engine/views_check/moved_arcs.txt
   ss est on core_clk: mean port-register arrival 254.9 ps before, 278.0 ps now, moved +23.1 ps
   ss rpt on core_clk: mean port-register arrival 257.9 ps before, 277.0 ps now, moved +19.1 ps
   ff est on core_clk: mean port-register arrival 157.9 ps before, 171.1 ps now, moved +13.2 ps
   ff rpt on core_clk: mean port-register arrival 158.5 ps before, 169.9 ps now, moved +11.4 ps
   PASS: report gate check
   PASS: root gate check, 0 gated edges in the idle window of 21337 core_clk edges
   0 of 10 bench runs failed the SRAM gate check
   4 passed, 0 failed                           (idle bench)
   1 project checks failed

The power check's table:

.. code-block:: text

   corner window  internal switching   leakage     cells     SRAMs  (mW)
   SS     load       9.355     6.437     1.079    16.872     2.458
   SS     idle       0.131     0.041     1.512     1.684     0.773
   TT     load      11.007     8.350     0.137    19.494     2.458
   TT     idle       0.161     0.052     0.194     0.407     0.773

Idle power by class
-------------------

``make power-breakdown``, run in the same clone after the release run on its idle dump, set against release 1.1's of run r17:

.. list-table:: Standard-cell power at idle by class, SS, mW
   :header-rows: 1

   * - class
     - 1.1 (r17)
     - 1.2 (r19)
   * - logic (leakage)
     - 1.131
     - 1.140
   * - clock buffers ahead of the first gates
     - 0.760
     - 0.130
   * - gated flops (leakage)
     - 0.250
     - 0.253
   * - clock gates on the free clock
     - 0.105 (92 gates)
     - 0.001 (the root gate)
   * - clock buffers behind gates (leakage)
     - 0.086
     - 0.101
   * - flops on the free clock
     - 0.060 (135)
     - 0.042 (118)
   * - clock gates behind gates (leakage)
     - 0.040
     - 0.017
   * - total
     - 2.431
     - 1.684

The root gate took 0.63 mW of the clock buffers' and 0.10 mW of the clock gates' power at idle, against the plan's 0.6 mW. What remains on the free clock is cfg_clk's tree, the root buffer, the always-on branch and 118 flops. Leakage fell only from 1.536 to 1.512 mW. The clock gates left SLVT (0.056 mW of leakage in release 1.1), but the logic on SLVT grew from 7,094 to 7,451 cells (0.587 to 0.606 mW), and the tree below the root gate has 182 more buffers.

What failed or was not run
--------------------------

- The view comparison failed on rpt_ready's arcs in both models, as on L3 (run r18). It stands in signoff/pending.
- The port registers' mean arrival moved beyond the aim of 10 ps. That is no failing check, and the re-balance of the modem's clock branches is a condition of the hand-off (integration notes, "Port budgets").
- The breakdown by class is no part of ``make signoff`` and ran after it, on the same files.
- Later commits change no file that the layout, the sign-off configuration or a sign-off check reads, apart from the unit benches of the front end and the register file, which give the new free-running clock input the bench clock and which ``make ci`` runs, and flow/sram_clocks.tcl, a report that finds the gate behind the tree's buffer.
