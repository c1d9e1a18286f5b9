Gram reads cut off by an abort
==============================

A Gram read granted in the cycle of an abort, or in the cycle before, still raises gram_rvalid two
cycles after its grant, when the dispatch has cleared read_waiting. The word is dropped only because no
new grant can come within those cycles. ``make check-gram-abort`` binds
tests/checkers/gram_abort_check.sv into the dispatch. The checker follows each grant to its answer at
the store's read latency of two cycles and fails on a load of a word granted before the last abort,
reset or report_begin, on a load with no grant of the current epoch, and on a grant without an answer.

Runs at commit 09ff14d on the RTL:

.. list-table::
   :header-rows: 1

   * - run
     - grants
     - cut off
     - words loaded
     - result
   * - locked bench, backpressure
     - 57
     - 0
     - 57
     - BENCH PASS, GRAM_ABORT PASS
   * - locked bench, registers
     - 84
     - 0
     - 84
     - BENCH PASS, GRAM_ABORT PASS
   * - locked bench, errors (11 aborts)
     - 22
     - 0
     - 22
     - BENCH PASS, GRAM_ABORT PASS
   * - unit bench, random_1, abort after 6 cycles
     - 7
     - 1
     - 6
     - PASS, GRAM_ABORT PASS
   * - unit bench, random_1, abort after 9 cycles
     - 8
     - 1
     - 7
     - PASS, GRAM_ABORT PASS

The locked bench's nearest grant comes three cycles before an abort (the error_last case of the
errors run), so it never cuts a read off, and the target counts the cut-off reads of all runs and fails
at zero. report_begin is raised only while report_control is idle, after the dispatch has stopped, and
cut off no read in any of the ten runs of the locked bench.

The fault tests/faults/gram_abort_stray_load.patch keeps read_waiting through an abort. On a patched
copy of the RTL the locked bench passes every run, and the check fails on both unit-bench aborts:

.. code-block:: text

   GRAM_ABORT FAIL hypothesis_array_tb.u_dut.u_dispatch.u_gram_abort_check: word granted at 355.000 ns, 1 epoch(s) back, loaded into bank 0 at 375.000 ns
   GRAM_ABORT FAIL hypothesis_array_tb.u_dut.u_dispatch.u_gram_abort_check: word loaded into bank 0 at 375.000 ns with no grant of this epoch outstanding
   2 failures in 5 runs of the Gram abort check, 0 grants cut off

Not run: the fault is not listed for sign-off's faults check, whose configuration stays that of
release 1.3, and the reset path of the checker (a reset that drops a grant) is reached by no run.
