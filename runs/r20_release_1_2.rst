r20: the release run of 1.2, with the timing models written as sign-off times
=============================================================================

r20 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 9d40bd0, placed beside the locked files, on 8 threads, the Makefile's default. It built the layout from synthesis to GDS and its views, then ran the sign-off command with four jobs and --record while the project's checks ran beside it. It took 2 hours 2 minutes (7,324 s). Sign-off read SIGNOFF PASS, every project check passed, and make ended with exit 0.

What changed since r19
----------------------

Run r19, the first release run of 1.2 on commit eb9d38c, passed sign-off but failed the view comparison: rpt_ready's setup and hold arcs in both timing models lay 2.6 to 9.7 ps above the block's own figures. The cause was found after r19, on its database:

- The layout tool's timer, which writes the models, times the inputs of a gate that carry one signal as switching together, its default, and adds a delay to every arc of such a gate. OpenSTA, sign-off's timer, times them one by one.
- rpt_ready's worst path at SS ends in ``_159212_``, an AO332x1_ASAP7_75t_R whose B2 and B3 share one net and A2 and A3 another. The layout tool's delay calculation of its B1 to Y fall gave 63.35 ps from the table, as sta does, plus 9.38 ps for inputs that switch together: 76.36 ps with the derate, against sta's 66.52 ps.
- OpenSTA's own model writer was tried in its place, in openroad from the DEF and in sta from the netlist. It writes each setup and hold check as a single value, for no slew at the port or the clock, and the comparison then found all 1,164 arcs of each corner outside 2 ps, by 2.4 to 28.9 ps. It was not taken.
- Written by the layout tool with those inputs timed one by one (``set_joint_inputs 0`` in the model session, which tools/ holds), both models of r19's database lay within 2 ps of the block on every arc.

Commits bbb2553 to 9d40bd0 hold that change, the CI change (sign-off's function checks beside the rest: 884 s for make -k ci in a clean clone here, where CI's last run took 1,455 s), and the pending list, which lost the view comparison's row and gained the two missed aims of release 1.2.

Layout
------

The layout came out byte for byte as r19's: 8_vt.def has the SHA-256 24b2c289d4af50e89a4e8edd16d9e28819b0c46026d93be20cd56ea36097bbff in layout L3 of run r18, in r19 and in r20. The netlist, SPEF, LEF and both SDC views are the same files as r19's, and the GDS differs only in the dates of its library and cell records. Synthesis gave 99,106 cells in sign-off's count, as in r19.

Against r19's timing models, r20's differ in 141 tables at SS and 136 at FF: rpt_ready's setup and hold arcs by up to 9.9 ps at SS and 5.1 ps at FF, core_clk's minimum_period by 0.8 ps at SS and 3.2 ps at FF, cfg_clk's by 1.4 and 0.6 ps, and every other table by 0.8 ps at the most.

Sign-off
--------

The command read SIGNOFF PASS with 29 checks passed, with r19's figures: lock 3 of 3 beside the locked files, setup +22.3 ps and hold +12.7 ps, power 26.916 mW over the workload window, 61,152 timed endpoints, mutants 90.0% all and 100% control (83.3% and 95.0% by the design's own bench, survivors 19, 22 and 23 as in r19), faults 4 of 4, and the DRC deck on 88 of 437 windows with no marker in a judged rule. The figures line and runs/signoff.csv equal r19's. The report is in signoff/excerpts/r20_release_run.txt.

Project checks
--------------

.. code-block:: text

   SCAN CHAINS PASS / SCAN CHECK PASS          14741 scan flops, 16 chains
   RESET CHECK PASS                            RTL, synthesized and placed netlists
   equivalence: exit 0 after 124 s
   PASS slvt_share 6.81% (limit 35%)
   PASS gating_share 99.20% (14623 of 14741 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 53.97% inside the frozen outline
   PASS idle_power_ratio 10.0% of full load at SS (limit 15%), 2.1% at TT
   PASS partial_power_ratio 42.1% of full load at SS (limit 50%), 37.0% at TT
   0 target checks failed
   PASS: build/csi_engine/csi_engine.lef matches build/csi_engine/8_vt.def
   PASS: ss: every port arc of the model lies within 2.0 ps of the block    (worst 1.00 ps, cfg_rdata[17] late)
   PASS: ff: every port arc of the model lies within 2.0 ps of the block    (worst 0.91 ps, cfg_rdata[0] late)
   0 view comparisons failed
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
   0 project checks failed

rpt_ready's arcs, model on the instance against the block (ps):

.. code-block:: text

   corner arc          r19 model   r20 model   block
   SS     setup rise       18.81       13.28    13.44
   SS     setup fall       44.04       34.15    34.32
   SS     hold rise       164.61      159.62   159.30
   SS     hold fall       157.34      151.93   151.63
   FF     setup rise      -12.66      -15.45   -15.24
   FF     setup fall       -4.00       -9.10    -8.91
   FF     hold rise    within 2 ps    109.57   109.19
   FF     hold fall       110.64      108.28   107.90

The r20 column was read with the comparison script's own functions from r20's models at the block's figures of ``make check-model``; the r19 column is r19's report.

The power check's table is r19's to the last digit:

.. code-block:: text

   corner window  internal switching   leakage     cells     SRAMs  (mW)
   SS     load       9.355     6.437     1.079    16.872     2.458
   SS     idle       0.131     0.041     1.512     1.684     0.773
   TT     load      11.007     8.350     0.137    19.494     2.458
   TT     idle       0.161     0.052     0.194     0.407     0.773

What was not run or is open
---------------------------

- The port registers' mean arrival moved beyond the aim of 10 ps, and leakage fell by 0.024 mW against the aim of 0.15 mW. Both stand in signoff/pending and in the README. Neither is a failing check.
- The idle breakdown by class (``make power-breakdown``) was not run again; r19's stands, since the netlist, SPEF and activity are the same.
