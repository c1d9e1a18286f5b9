r14: the release run
====================

r14 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit ba25878, the commit of the release RTL, flow and checks. It built the layout from synthesis to GDS and the views, ran the sign-off command with --record, and then the project's own checks. Later commits change only doc/, runs/, signoff/pending, signoff/excerpts and the README.

Layout
------

Synthesis gave 99,377 cells and 14,736 registers. The floorplan took the frozen outline of 222.372 x 185.220 um, at 54.03% starting utilization. Global routing left one track of overflow on one gcell edge and none short, and detailed routing ended with no violation. The threshold swap took SLVT from 15.9% to 6.5% of the cells and RVT to 65.1%, and standard-cell leakage at SS from 2.154 to 1.000 mW by the libraries' default states. In the flow's own timing the swapped database met +16.6 ps of setup at SS and +13.5 ps of hold at FF.

Sign-off
--------

The command read SIGNOFF PASS with 28 checks passed, in 4,608 s on four jobs. Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record wrote runs/signoff.csv. The whole report is in signoff/excerpts/r14_release_run.txt. Its main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r14
   * - setup slack, functional mode at SS
     - +21.5 ps
   * - hold slack, functional and shift mode at FF
     - +12.6 ps
   * - setup slack, shift mode at SS
     - +735.7 ps
   * - core_clk insertion, mean at SS and FF
     - 254.3 ps and 157.8 ps
   * - clock skew, port-register skew
     - 42.7 ps, 22.9 ps
   * - cells, registers
     - 99,371 and 14,736 (limit 200,000 cells)
   * - cell area, utilization of the rows
     - 16,893 um2, 58.6%
   * - static drop at SS
     - 2.14% (13.5 mV, limit 3%)
   * - DRC
     - no marker in a judged rule
   * - coverage
     - 99.4% of lines, 98.3% of branches
   * - mutants
     - 86.7% of all drawn, 95.0% in control logic

The mutants check listed the survivors of run r05, each traced there to a change that cannot reach a port at three lanes: the negative saturation constant of lane 2, bit 0 of a negated product below the rounding, the Gram bank's early load, the busy flag of the hypothesis engines in STATUS, and the clock-gate enable of the report controller stuck at 1. No new survivor appeared.

Project checks
--------------

After the sign-off command ``make signoff`` ran the project's own checks on the same database:

::

   SCAN CHAINS PASS      14736 scan flops, 16 chains
   SCAN CHECK PASS
   RESET CHECK PASS      RTL, synthesized and placed netlists
   equivalence: exit 0 after 93 s
   PASS slvt_share 6.55% (limit 35%)
   PASS gating_share 99.08% (14601 of 14736 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 54.03% inside the frozen outline (+0.03 points from 54% at freeze, bound 70%)
   PASS port_skew est on core_clk: 141 registers, spread 27.4 ps (limit 47.0 ps)
   PASS port_skew rpt on core_clk: 67 registers, spread 5.1 ps (limit 47.0 ps)
   PASS port_skew scan on core_clk: 15 registers, spread 18.6 ps (limit 47.0 ps)
   PASS idle_power_ratio 14.8% of full load at SS (limit 15%), 7.0% at TT
   PASS partial_power_ratio 45.2% of full load at SS (limit 50%), 40.2% at TT
   PASS: build/csi_engine/csi_engine.lef matches build/csi_engine/8_vt.def
   PASS: ss: every port arc of the model lies within 2.0 ps of the block
   PASS: ff: every port arc of the model lies within 2.0 ps of the block
   0 view comparisons failed

``make signoff`` ended with exit 0 after 135 minutes 46 seconds on 8 threads and four sign-off jobs.

Power
-----

The power check read the routed netlist with the workload's activity from a netlist simulation in zero delay, every pin annotated from the dump, in mW:

.. list-table::
   :header-rows: 1

   * - corner and window
     - internal
     - switching
     - leakage
     - standard cells
     - SRAMs, estimate
   * - SS, load
     - 9.110
     - 6.435
     - 1.118
     - 16.662
     - 17.941
   * - SS, idle
     - 0.584
     - 0.354
     - 1.535
     - 2.473
     - 17.925
   * - TT, load
     - 10.705
     - 8.341
     - 0.144
     - 19.189
     - 17.941
   * - TT, idle
     - 0.686
     - 0.454
     - 0.198
     - 1.339
     - 17.925

Idle is 14.8% of full load at SS, against 13.9% in r13. Leakage at idle is 0.13 mW higher than in r13 and internal power 0.08 mW higher, from the threshold swap and the clock tree of a new netlist, so the margin of 0.2 points is thin. ``make power-breakdown`` on the same idle window puts 1.13 mW in the leakage of logic, 0.81 mW in the root clock tree, which has 109 buffers here against 67 in r12, 0.25 mW in the leakage of gated flops, and the rest in clock gates and gated buffers. The stream input draws 0.034 mW at idle, against 0.346 mW in r11.

Sign-off's power figure covers the whole workload window from 167 to 64,987 ns at SS. It is 43.01 mW: 12.09 mW of standard cells (2.95 clock, 3.44 sequential and 5.70 combinational), 17.93 mW of the SRAMs' Liberty power, the same as the power check's SRAM column, and 13.0 mW that the command adds from the requirements' SRAM estimates (2.5 mW for each of four 256x128 and 1.5 mW for each of two 256x64). Weighting the power check's standard-cell figures at SS by the load window (44,626 ns) and the idle window (20,100 ns) gives 12.26 mW, 1.4% above sign-off's 12.09 mW. The 94 ns between the windows and the two tools' own activity annotation account for the rest. That difference was not traced further.
