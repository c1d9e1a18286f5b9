r05: mutants and their survivors
================================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and needs 85% and 70% of them caught. On commit 7816049 it passed with 26 of 30 and 16 of 20. Commit 7816049 fixed the base run first: read by the mutant flow, the selector's subband CQI write with a variable part-select became a 4-bit mask shift that one simulator sizes from its operand, so only subband 0 was ever written. A decoded loop gives the same function in every reading.

The eight survivors were each traced through the RTL, and case column_saturation was added for the first. None can change a port at 3 lanes:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port changes
   * - csi_front_pkg.sv:55, negative saturation constant, lane 2
     - At 3 lanes lane 2 scales only columns 0 and 1, whose numerators cannot fall below -16. column_saturation reaches it on the lane that scales column 2 (seen failing on a hand-made copy of the fault).
   * - hypothesis_scale.sv:100, bit 0 of the negated product
     - The rounding adds 512 and shifts by 10, so bit 0 never reaches the result.
   * - hypothesis_dispatch.sv:102, gram_rvalid stuck at 1
     - The bank loads a stale word one cycle early and the right word overwrites it before any pair reads it.
   * - csi_engine.sv:334, hypothesis_busy stuck at 0 in STATUS.busy
     - The report controller is busy in every cycle in which the engines are (0 of about 196,000 busy cycles uncovered over the ten runs).
   * - cqi_search.sv:69 and report_control.sv:67, clock-gate enables stuck at 1
     - They only open a gate, and every register behind it holds or is ignored while invalid.
   * - factor_unit.sv:263, the clamp flag's set select
     - The flag goes only into bit 253 of the factor word, which nothing reads (design review R23).
   * - hypothesis_engine.sv:707, result_load stuck at 1
     - The extra load happens only on an abort with a result waiting, and that result is dropped.

The prover that would set aside mutants with no effect could not run: sign-off reports that it cannot model the design's inferred memories. After the case was added the check passed again (178 s), with the same draw, and coverage stood at 99.4% of lines and 98.3% of branches.

Correction (release 1.3). The first row's reason holds for column 0 only. The numerator of column 1 can fall below -16 where rounding makes the covariance indefinite under a pivot near 1 LSB, and it then saturates on lane 2. The generated case second_column of the survivor cases reaches it, and ``make check-survivors`` fails on the fault second_column_saturation.
