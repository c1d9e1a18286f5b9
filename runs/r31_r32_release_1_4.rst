r31 and r32: the release runs of 1.4
====================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of one commit, placed beside the locked files, on 8 threads. make built the base to its GDS and views, made the ECO on the base and wrote its GDS and views, then ran sign-off on both databases side by side with three jobs each, the project checks of the base and of the ECO beside them, the ECO's DRC check with seeds 2 and 3, and the ECO's change record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - r31
     - 47d8ecc
     - base SIGNOFF PASS, 29 checks passing; ECO SIGNOFF FAIL with coverage and mutants in error on the stray-answer bench, 28 checks passing; every project check of both passing; stopped during the DRC run of seed 2
   * - r32
     - ae2b31b
     - base SIGNOFF PASS, 29 checks passing; ECO SIGNOFF FAIL with coverage and mutants in error on the stray-answer bench's last line, 28 checks passing; every project check of both passing; the ECO's DRC with seed 2 passing, with seed 3 not ended when the records were written

Both runs built the same databases: 8_vt.def with the SHA-256 f97508dc3113103b4754b89c3d285d7bcda74e0e4bd1c23eb908f4f3fcf75dca and 9_eco.def with 2b3059b2ba89a13f0bf470971592f99d98b2a2d84ec46fc73299237974bab66f, as layout B3 of run r30.

r31
---

The ECO's sign-off ran the stray-answer bench as an extra bench, and the bench failed every run in sign-off's simulator before any mutant was on:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 2916 s
         error run: run scenario=abort_begin of gram_stray_tb does not pass: %Error: gram_stray_tb.sv:246: Assertion failed in gram_stray_tb.report: 0 of 192 results and 0 grants after 20000 cycles
   ERROR mutants      0 of 1 items passed, 3345 s
   SIGNOFF FAIL csi_engine_eco (not signed off): 28 passed; failed: coverage, mutants; not applicable: antenna, rebuilt, levels, record

The bench had been run on the project's simulator alone. It changed the dispatch's inputs at the rising edge and read the grant and the predicted request there, and in sign-off's simulator the dispatch's registers behind its control clock gate saw report_begin already low, so the dispatch never started. The bench now changes its inputs 1 ns after the edge and samples the grant, the wait and the predicted request at the falling edge (commit ae2b31b). All nine runs then passed in sign-off's simulator, built with the coverage check's own command line, and the 23 runs of ``make check-gram-abort-eco`` passed on the project's simulator, while release 1.3's dispatch still failed the same four late-store runs.

Every other check of both configurations passed in r31, and every project check of both.

r32
---

The stray-answer bench now ran, but each of its runs ended on its checker's summary, which the checker printed from a final block after the bench's own PASS. Sign-off reads a run as passed only when its last line is BENCH PASS:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 2734 s
         error run: run scenario=abort_begin of gram_stray_tb does not pass: the last line is 'GRAM_STRAY PASS gram_stray_tb.u_dut.u_dispatch.u_gram_stray_check: 14 grants, 14 answered, 1 cut off ...
   SIGNOFF FAIL csi_engine_eco (not signed off): 28 passed; failed: coverage, mutants; not applicable: antenna, rebuilt, levels, record

The base read SIGNOFF PASS with 29 checks passing, mutants at 80.0% of all and 95.0% of control mutants by the locked bench alone, and every project check of both databases passed, as in r31. In commit 4945a23 the bench prints the checker's summary before its verdict and ends each run on BENCH PASS. That commit came after r32, so the ECO's coverage and mutants checks stand in signoff/pending.

Figures of r32
--------------

Both databases gave the same sign-off figures where both were judged:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, functional mode at SS, 833 ps
     - +19.5 ps
     - +19.5 ps
   * - hold slack at FF, at SS
     - +13.2 ps, +32.3 ps
     - +13.2 ps, +32.3 ps
   * - setup slack, shift mode at SS
     - +725.7 ps
     - +725.7 ps
   * - port-register skew, clock skew
     - 12.4 ps, 32.3 ps
     - 12.3 ps, 32.3 ps
   * - power over the workload window at SS
     - 28.94 mW
     - 28.94 mW
   * - static drop at SS
     - 1.17% (7.4 mV)
     - 1.17% (7.4 mV)
   * - synthesized cells, registers
     - 103,447, 15,170
     - 102,376 (the patched RTL), 15,174
   * - placed cells, cell area
     - 122,950, 17,477 um2
     - 122,950, 17,477 um2
   * - frozen
     - not applicable
     - 7 of 7 items: 0 cells added, removed, resized or moved, 25 nets rerouted
   * - DRC
     - no marker in a judged rule, 88 of 437 windows
     - no marker in a judged rule, 88 of 437 windows, 4 of the 15 that the ECO touches
   * - rtl, points on random cycles
     - 1,766 of 46,202
     - 1,773 of 46,389

What was not run
----------------

No whole sign-off has judged the stray-answer bench as it ends from commit 4945a23. ``signoff run signoff/csi_engine_eco.toml --only coverage,mutants`` on that commit, beside r32's databases, is listed below if it ended before this record was written.

``signoff run signoff/csi_engine_eco.toml --only coverage,mutants -j 3`` in a clean clone of commit 4945a23, with the patched copy of the RTL made by ``make eco-source``, ran beside r32 for 18 minutes and read SIGNOFF PARTIAL with both checks passing:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 1070 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: survivor 23 (all): build/csi_engine_eco/source/rtl/hypothesis_scale.sv:100: bit 0 of '-34'(product)' inverted, ...
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

Lines were covered at 99.33% and branches at 98.45%. The benches caught 29 of 30 mutants drawn over all modules (96.7%) and 20 of 20 in control logic. The survivor of release 1.3's draw that kept gram_rvalid stuck at 1 in the dispatch's gram_load is caught now, and hypothesis_scale's survivor remains. This is a partial run and does not sign the ECO off.

The DRC run of sign-off itself judged 4 of the 15 windows that the ECO's shapes touch, (10,12), (11,11), (13,12) and (15,13), with no marker in a judged rule. The run with seed 2, one of the last steps of r32, passed (``PASS  drc  3 of 3 items passed``, 88 windows) and judged only (13,12) of them. The run with seed 3 had not ended when this record was written. ``scripts/eco_record.py`` over the first two runs:

.. code-block:: text

   drc run build/signoff/csi_engine_eco/drc: 88 windows judged; of the touched windows judged 4: (10,12) (11,11) (13,12) (15,13); never judged 11: ...
   drc run build/signoff/csi_engine_eco_drc_seed2/drc: 88 windows judged; of the touched windows judged 1: (13,12); never judged 14: ...
   touched windows judged by no DRC run: 11: (10,11) (11,10) (12,10) (12,11) (13,10) (13,11) (14,10) (14,11) (14,12) (15,10) (15,12)
