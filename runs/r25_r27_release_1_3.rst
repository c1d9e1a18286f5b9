r25 to r27: the release runs of 1.3 with patience = 3
=====================================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of one commit, placed beside the locked files, on 8 threads, with four sign-off jobs and the project's checks beside them. All three built the database of release run r23 byte for byte: 8_vt.def has the SHA-256 0de3249f678b3e9095deeef162656a960a4897020a83a2dea21e344d0282b85f in each, as in layout L4 of run r22.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it held beyond r23's commit
     - result
   * - r25
     - df0ec81
     - patience = 3, the rtl row in the pending list
     - stopped after 18 minutes, with sign-off and the project checks under way, to take the survivor cases in
   * - r26
     - e7ac6e0
     - the survivor cases as an extra bench, check-survivors and its fault
     - SIGNOFF FAIL on rtl alone, 28 checks passing, every project check passing, 106 minutes
   * - r27
     - c5547f6
     - the rtl row taken out of the pending list
     - SIGNOFF PASS, 29 checks passing, every project check passing, 112 minutes

Survivor cases
--------------

Run r23's mutants check left survivors 18, 22 and 23. Survivor 18 sets lane 2's saturated numerator of the factor's second column to -24576 in place of -32768. Run r05 had taken that numerator to be unreachable below -16, but rounding can make the covariance indefinite under a first pivot of 1 LSB, and the generated case second_column (tests/survivors) reaches it in the real and the imaginary part. The case runs in a small bench of its own, which sign-off runs as an extra bench and ``make check-survivors`` runs on the RTL, and the planted fault second_column_saturation fails it. Survivors 22 and 23 change no output in any reachable state. The folder's notes give both arguments, which were made by reading the RTL and were not proved by a tool.

r26
---

The rtl check kept to its first reading of the RTL this time, with every time-out tripled and under the same load as r23, and passed every item it compares. It still failed, on the pending list alone:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 4414 s
         fail pending/*: nothing fails under the pending row csi_engine:rtl: remove the row
         note: not a full proof: 1773 of 46324 compare points rest on 20000 random cycles (u_gram_store.g_wide.u_macro_1/ce_in, ...)

A pending row over an item that passes is itself a failure, so the row left the list (commit c5547f6) and r27 ran on that commit. The mutants check of r26 caught survivor 18 with the new bench and listed only 22 and 23, and the faults check passed 7 of 7, second_column_saturation among them. Every other figure of r26 equals r23's.

r27
---

r27 took 1 hour 52 minutes (6,698 s) and read SIGNOFF PASS:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4293 s
         note: not a full proof: 1773 of 46324 compare points rest on 20000 random cycles (u_gram_store.g_wide.u_macro_1/ce_in, ...)
   PASS  mutants      2 of 2 items passed, 5999 s
         note: all: 80.0% by the design's own bench alone, which is what binds at a release
         note: survivor 22 (all): rtl/hypothesis_scale.sv:100: bit 0 of '-34'(product)' inverted, ...
         note: survivor 23 (all): rtl/hypothesis_dispatch.sv:124: u_hypothesis.u_dispatch.gram_rvalid stuck at 1 in 'gram_rvalid & read_waiting', ...
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       7 of 7 items passed, 146 s
   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal r23's: setup +8.8 ps and hold +12.8 ps with core_clk at 833 ps, power 28.52 mW over the workload window, 62,850 timed endpoints, 47,373 report cycles, and the DRC deck on 88 of 437 windows with no marker in a judged rule. ``--record`` wrote runs/signoff.csv equal to r23's. The project checks printed the same lines as in r23, with the two lines of the survivor cases added (equivalence exit 0 after 73 s). The whole report is in signoff/excerpts/r27_release_run.txt.

What was not run: the rtl check's 1,773 points on random cycles stay unproved, and the equivalence of survivors 22 and 23 rests on the argument in the survivor cases' notes alone.
