Gram stray answers on the ECO's RTL
===================================

The ECO of release 1.4 (eco/gram_stray_answers.patch as of commit 95e7aae) gives the hypothesis
dispatch a count of the Gram answers owed, one for each grant, and takes an answer only while it is
the last one owed. The answer of a read cut off by an abort, report_begin or a reset is then dropped by
the dispatch's own state, where release 1.3 relies on the store answering at g+2 and a restart taking
at least three cycles. The tests below are written from the change's statement in the architecture's
release 1.4 plan (measure B3), not from the patch, and were committed as 15d6569.

Tests
-----

We added three things and a make target:

- tests/units/gram_stray_tb.sv drives hypothesis_array and its Gram store (sram_pair, as in the
  array's own bench) with case random_1. It first runs a reference report from idle, then cuts a read
  off and runs a whole report after the cut. Writes give way to every read that gram_rd_req_next
  predicts, so a read is granted in the cycle it is raised and the cut lands on a known grant, and the
  first read of a report is granted two cycles after report_begin. The report after the cut must give
  all 192 results with the model's values, and its grants, bank loads and last result must fall in the
  same cycles after report_begin as the reference's, so a stray answer can neither delay a read nor
  take its place.
- tests/checkers/gram_stray_check.sv, bound into the dispatch, matches every gram_rvalid to the
  oldest grant still owed, since the store answers in grant order, so it holds at any latency. A reset
  drops every grant owed, as the store's reset does. It fails on a load of an earlier epoch's word, a
  load with no answer, a word loaded at another address than loaded, a current answer not loaded, an
  answer with no grant, a grant unanswered after 16 cycles and a gram_rd_req that its look-ahead did
  not predict. gram_abort_check.sv, which assumes a latency of two, is left as it was.
- tests/faults/gram_store_late.patch is a deliberate test variant of rtl/sram_pair.sv whose ports
  answer at g+4, with the two added stages cleared by the reset. It is planted in the RTL's store,
  since the dispatch's benches read the Gram through that module, and only into the bench's copy,
  since every store of the block is an sram_pair.
- ``make check-gram-abort-eco`` (gram_eco_checks.mk) takes the RTL from ECO_RTL_FILES. It runs
  check-gram-abort on it, then the nine runs below on a copy of it and on a copy with the late store,
  and prints a line for each run and a count. Any failure, a run missing from the count, a run that
  cuts off no read, or a late-store double_abort run with fewer than two answers owed at once fails the
  target with ``GRAM_ECO FAIL``.

.. list-table:: Runs of the stray-answer bench
   :header-rows: 1

   * - run
     - cut
     - after the cut
   * - abort_begin
     - abort in the cycle of the second grant
     - report_begin in the next cycle
   * - abort_begin_next
     - abort in the cycle after the second grant
     - report_begin in the next cycle
   * - begin_cut
     - report_begin in the cycle of the first grant
     - that report
   * - begin_abort_next
     - report_begin with abort in the cycle after the second grant
     - that report
   * - double_abort
     - as abort_begin, then a second abort on that report's first grant
     - report_begin in the next cycle
   * - abort_idle
     - as abort_begin
     - 50 idle cycles, then report_begin
   * - reset_cut
     - a one-cycle reset in the cycle of the second grant
     - 3 cycles, then report_begin
   * - reset_cut_next
     - a one-cycle reset in the cycle after the second grant
     - 3 cycles, then report_begin
   * - reset_owed
     - as abort_begin, then a one-cycle reset while the answer is owed
     - 3 cycles, then report_begin

begin_cut cuts the first read, while no engine is busy, because report_begin alone does not stop
the engines, and on a later grant the old report's results run on into the new one.

Results
-------

Each row is a make check-gram-abort-eco run in a clone of commit 15d6569 under the build folder, with
THREADS=3. The commit that adds this record changes only how the target echoes check-gram-abort's
FAIL lines. The ECO's RTL is rtl/ with every eco/*.patch applied to a copy, as the ECO's make include
builds it. The release 1.3 row gives rtl/ itself as ECO_RTL_FILES.

.. list-table::
   :header-rows: 1

   * - RTL
     - check-gram-abort (5 runs)
     - store as it is (9 runs)
     - late store (9 runs)
     - result
   * - ECO
     - 5 pass
     - 9 pass
     - 9 pass, 2 owed at once in double_abort
     - GRAM_ECO PASS, 23 runs, 22 reads cut off
   * - release 1.3
     - 5 pass
     - 9 pass
     - abort_begin, begin_cut, begin_abort_next and double_abort fail
     - GRAM_ECO FAIL, 4 failures
   * - fault gram_stray_answers_left_out
     - 5 pass
     - 9 pass
     - the same four fail
     - GRAM_ECO FAIL, 4 failures
   * - fault gram_stray_count_gated
     - both unit-bench aborts fail
     - abort_idle fails
     - abort_idle fails
     - GRAM_ECO FAIL, 4 failures
   * - fault gram_stray_reset_kept
     - the three locked-bench runs fail (unknown gram_load)
     - reset_cut_next, reset_owed fail
     - reset_cut_next, reset_owed fail
     - GRAM_ECO FAIL, 7 failures
   * - fault gram_stray_reset_counted
     - 5 pass
     - reset_cut, reset_cut_next fail
     - reset_cut, reset_cut_next fail
     - GRAM_ECO FAIL, 4 failures

The four faults patch eco/gram_stray_answers.patch, so each applies to the repository. The first
takes the ECO's change out (gram_rvalid taken as it comes) and is proposed as the fault entry of the
check, with the command ``make check-gram-abort-eco`` and the string ``GRAM_ECO FAIL``. The other
three break the count (on the gated control clock, not cleared by the reset, or loaded by the reset
with the read it cuts off), and each makes the dispatch drop the next real answer and wait for a word
that never comes. They show that abort_idle and the reset runs, which pass on release 1.3, can fail.

On release 1.3 with the late store, abort_begin cuts off the read of word 1 granted in cycle 685.
report_begin follows in 686 and the next report's read of word 0 is granted in 688, so read_waiting is
set when the stray answer comes in 689, and word 1 is loaded as word 0. The real word 0 is then loaded
as word 1, and word 1's own answer is dropped:

.. code-block:: text

   abort at cycle 685 cuts off the read of word 1 granted in that cycle
   GRAM_STRAY FAIL gram_stray_tb.u_dut.u_dispatch.u_gram_stray_check: word 1 granted at 6855.000 ns, 2 epoch(s) back, loaded at 6895.000 ns as word 0
   GRAM_STRAY FAIL gram_stray_tb.u_dut.u_dispatch.u_gram_stray_check: word 0 granted at 6885.000 ns loaded at 6925.000 ns as word 1
   GRAM_STRAY FAIL gram_stray_tb.u_dut.u_dispatch.u_gram_stray_check: word 1 granted at 6905.000 ns in this epoch comes back at 6945.000 ns and is not loaded
   grant 1 at cycle 4 after report_begin, cycle 7 in the reference report
   load 0 at cycle 3 after report_begin, cycle 6 in the reference report
   GRAM_ECO FAIL: late_store, abort_begin, exit status 1, 0 GRAM_STRAY PASS lines, no reads cut off, no answers owed at once
   4 failures in 23 runs of the Gram ECO check, 17 reads cut off

The same runs with the store as it is pass on release 1.3, as the design review's item K1 expects.

Not run and open
----------------

- The late store adds two cycles only. The count has two bits, and by the patch's own comment holds
  the answers owed by a store of up to six cycles. No run reaches three answers owed, and no store
  beyond six cycles was tried, where repeated cuts two cycles apart would overflow the count.
- The locked bench runs on the ECO's RTL only through check-gram-abort's three aborting runs, and no
  bench runs the late store at the block's top, since the factor and metric stores are sram_pairs too.
- gram_stray_reset_kept also fails the locked-bench runs, on an unknown gram_load, which we did not
  trace further. Its unit-bench reset runs fail on the hang that the fault is meant to show.
- ECO_RTL_FILES was given by hand, as the ECO's make include builds the copy. The target does not
  build the copy itself, and fails when ECO_RTL_FILES is empty or names a missing file.
- No fault entry was added to the sign-off configuration.
