r04: the workload at 3, 4 and 6 lanes
=====================================

Report time must stay within 160,000 / MAC_LANES cycles at every accepted lane count. The workload run of the testbench (+test=workload) was simulated on commit 7816049 at the chosen 3 lanes (by sign-off's bench check) and at 4 and 6 lanes (by the simulator, with the lane count set through a defparam in a separate top, since the bench itself may not override parameters). Every report beat matched the model in all three runs.

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - report_cycles
     - limit
     - margin
   * - 3
     - 47,373
     - 53,333
     - 11%
   * - 4
     - 33,023
     - 40,000
     - 17%
   * - 6
     - 26,244
     - 26,667
     - 1.6%

At 6 lanes the residual phase no longer scales with the lane count (each lane owns fixed covariance entries, so a residual takes at least two cycles), and the margin is small. The lane-count runs are repeated by ``make lanes-check LANES=N``.
