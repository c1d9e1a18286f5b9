r16: the release run of 1.1
===========================

r16 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 10dd3fc, on 8 threads, the Makefile's default. It built the release 1.0 layout from synthesis to GDS and its views, applied the ECO of release 1.1 and wrote its GDS and views, ran the sign-off command on both configurations side by side with three jobs each and --record, and then the project's checks on both databases, and ended with exit 0 after 4 hours 25 minutes. Later commits change the documents, the run records, the pending list, the excerpts and the report gate checker (see the last section).

Layout
------

Synthesis, the 1.0 flow, its GDS and views took 8 minutes, and the ECO with its GDS and views 5 minutes more. The release 1.0 database came out byte for byte as run r14 built it (8_vt.def, 8_vt.v and the synthesized netlist have the same checksums), and so did its LEF and Liberty models. The ECO's database, netlist, LEF and models came out byte for byte as in run r15, so the ECO's first-placement and routed figures of r15 are this run's too. The ECO added its 11 cells on 28 nets, routed them with no router violation and needed no repair, with the flow's timing at +16.6 ps of setup at SS and +13.5 ps of hold at FF.

Sign-off
--------

Both configurations read SIGNOFF PASS: release 1.0 with 28 checks passed and release 1.1 with 29, frozen included. The whole reports are in signoff/excerpts/r16_release_run.txt. In both runs lock had nothing to judge, because the clone stood in a folder with no locked files beside it. ``signoff run --only lock`` on both configurations of commit 10dd3fc, in a clone beside them, passed. Record wrote both configurations' figures into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, functional mode at SS
     - +21.5 ps
     - +21.5 ps
   * - hold slack at FF
     - +12.6 ps
     - +12.6 ps
   * - setup slack, shift mode at SS
     - +735.7 ps
     - +735.7 ps
   * - port-register skew, clock skew
     - 22.9 ps, 42.7 ps
     - 22.9 ps, 42.7 ps
   * - power over the workload window at SS
     - 43.01 mW
     - 26.98 mW (goal at most 37.5 mW)
   * - of which macros (Liberty and the requirements' 13.0 mW)
     - 30.93 mW
     - 14.94 mW
   * - static drop at SS
     - 2.14% (13.5 mV)
     - 1.04% (6.6 mV)
   * - DRC
     - no marker in a judged rule
     - no marker in a judged rule
   * - cells placed, cell area
     - 118,444, 16,893.4 um2
     - 118,455, 16,898.0 um2
   * - coverage
     - 99.4% of lines, 98.3% of branches
     - 99.4% of lines, 98.3% of branches
   * - mutants
     - 86.7% of all drawn, 95.0% in control logic
     - 86.7% of all drawn, 95.0% in control logic

The power figure of 1.1 falls by 16.0 mW, more than the 5.3 mW that stopping the macros' clocks over the idle window alone gives, because the macros are idle in most cycles of the load window too. The static drop halves because the macros draw less. The drop rests on the requirements' SRAM estimates, which stay as they were, so it is an estimate.

Both mutants checks listed survivor 107, the report controller's unit_active stuck at 1, although the configuration's extra bench binds a checker of that gate into report_control. The check's mutant runs read a flattened netlist in which report_control is no module, so the bind had no target there and the checker was absent. The fault report_gate_stuck_open, on the RTL, passed in the same run.

Project checks
--------------

After the two sign-off runs ``make signoff`` ran the project's checks on release 1.0, with the same results as run r14:

::

   SCAN CHAINS PASS      14736 scan flops, 16 chains
   SCAN CHECK PASS
   RESET CHECK PASS      RTL, synthesized and placed netlists
   equivalence: exit 0 after 116 s
   PASS slvt_share 6.55% (limit 35%)
   PASS gating_share 99.08% (14601 of 14736 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 54.03% inside the frozen outline
   PASS port_skew est on core_clk: 141 registers, spread 27.4 ps (limit 47.0 ps)
   PASS idle_power_ratio 14.8% of full load at SS (limit 15%), 7.0% at TT
   PASS partial_power_ratio 45.2% of full load at SS (limit 50%), 40.2% at TT
   PASS: build/csi_engine/csi_engine.lef matches build/csi_engine/8_vt.def
   PASS: ss: every port arc of the model lies within 2.0 ps of the block
   PASS: ff: every port arc of the model lies within 2.0 ps of the block
   0 view comparisons failed
   PASS: report gate check, the report controller's unit gate is shut through the idle window

Then ``make eco-checks`` ran every check on release 1.1, with the patched RTL, the ECO's netlist, parasitics and views, and release 1.0's floorplan:

::

   SCAN CHAINS PASS
   SCAN CHECK PASS
   RESET CHECK PASS      patched RTL, patched synthesis and the ECO netlist
   equivalence: exit 0 after 93 s
   PASS slvt_share 6.55% (limit 35%)
   PASS gating_share 99.08% (14601 of 14736 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 54.03% inside the frozen outline
   PASS port_skew est on core_clk: 141 registers, spread 22.2 ps (limit 47.0 ps)
   PASS idle_power_ratio 14.6% of full load at SS (limit 15%), 6.7% at TT
   PASS partial_power_ratio 45.1% of full load at SS (limit 50%), 40.0% at TT
   PASS: build/csi_engine_eco/csi_engine.lef matches build/csi_engine_eco/9_eco.def
   PASS: ss: every port arc of the model lies within 2.0 ps of the block
   PASS: ff: every port arc of the model lies within 2.0 ps of the block
   PASS: report gate check, the report controller's unit gate is shut through the idle window
   0 bench runs failed the SRAM clock check
   PASS: the ECO's LEF equals the release's
   PASS: ss: every port arc of the model lies within 2.0 ps of the block
   PASS: ff: every port arc of the model lies within 2.0 ps of the block
   0 ECO checks failed

The ECO's figures equal those of run r15 on the same database. Equivalence took the patched RTL as its reference and the release's synthesis for its hints.


Memory
------

The two sign-off runs side by side with three jobs each peaked at 45.9 GB of the machine's 48 GB, about 2,800 s into the runs, with 2.4 GB free. Each sign-off process held 10 to 14 GB of its own, besides its tools. Four jobs each would not have fitted.

After the run
-------------

The report gate checker now binds into every clock-gate cell of its kind and watches the one whose name holds u_control.u_unit_gate, so that it stands in the flattened netlist of sign-off's mutant runs too (commit f0a8c24). ``signoff run --only mutants`` on both configurations of that commit, against the work tree's build, then caught mutant 107 with the extra bench's workload run:

::

   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

The figure that binds at a release counts the design's own bench alone, which is locked, so it stays at 95.0% in control logic. Neither figure is one that runs/signoff.csv records, so the record of r16 stands. The other survivors (18, 21, 22 and 27 of all drawn) are those of run r05.
