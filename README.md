# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs and three MAC lanes, clocked by core_clk at 1.0625 GHz (941 ps) and by cfg_clk at 250 MHz for its register port. The modem carries two instances.

![routed csi_engine, release run r14](doc/images/csi_engine_routed.png)

## Targets and results

Every figure below comes from run r14, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit ba25878 (runs/r14_release.rst, excerpt in signoff/excerpts/r14_release_run.txt). That run read SIGNOFF PASS, and every project check that `make signoff` runs passed.

| target (specification) | limit | r14 | checked by |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps, 28 ps uncertainty (cfg_clk 4.0 ns, 120 ps) | +21.5 ps functional, +735.7 ps scan shift | sign-off slack |
| hold at FF and SS | 8 ps uncertainty | +12.6 ps at FF, +31.7 ps at SS | sign-off slack |
| port budgets | est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns, shift 3 ns | met in both modes | sign-off slack, constrained |
| skew at port registers | 47 ps on core_clk | est\_ 27.4 ps, rpt\_ 5.1 ps, scan 18.6 ps; sign-off 22.9 ps | check-port-skew, sign-off clocks |
| report time, 256 groups, 32 hypotheses | 160,000 / MAC_LANES cycles (53,333 at 3) | 47,373 cycles, 142,119 lane cycles | sign-off bench, goals |
| size | 200,000 cells (locked) | 99,371 cells, 14,736 registers | sign-off size |
| outline | 1.2:1 at 54% starting utilization, frozen at 41,188 um2 | 222.372 x 185.220 um, 54.03% | check-utilization, floorplan check |
| keep-out | south-east square, a quarter of the east edge, no cells, no M1 to M4 | 46.32 um, no cell, blocked on M1 to M4, open in the LEF | floorplan check, check-abstract |
| pins and layers | est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9 | as required, signals on M2 to M7 | floorplan check, sign-off routing |
| static IR drop | 3% per rail | 2.14% (13.5 mV) at SS | sign-off ir |
| SLVT share | 35% of cells | 6.55% | check-vt |
| gated flops | 92% | 99.08% (14,601 of 14,736) | check-gating |
| idle power, standard cells | 15% of full load | 14.8% at SS (2.473 of 16.662 mW), 7.0% at TT | check-power |
| one report per 125 us slot | 50% of full load | 45.2% at SS, 40.2% at TT | check-power |
| factor recurrence | 7 cycles | 7 cycles | check-recurrence |
| DRC and LVS | no class of error beyond a stock block's | no marker in a judged rule (the deck ran on 88 of 437 windows); LVS passes, with the GDS's metal traced to the cells' pins, since the kit has no device-level deck | sign-off drc, lvs |
| scan | full scan, shift at 100 MHz | 16 chains, 14,736 flops, every chain flushed | scan-check, sign-off slack |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r14 |

Power, the static drop and the timing of paths through the SRAMs rest on the SRAMs' typical-only views, and the drop also on the requirements' estimated SRAM power, so those figures are estimates. The SRAMs' power in the same runs is 17.9 mW at idle and at load, an estimate from their Liberty views, because their clock pins take the ungated clock (design review R25).

Sign-off's power figure, 43.0 mW over the whole workload window at SS, is 12.09 mW of standard cells, 17.93 mW of the SRAMs' Liberty power and 13.0 mW of the requirements' SRAM estimates (2.5 mW for each 256x128 and 1.5 mW for each 256x64), which the command adds for IR analysis. Weighted over the same window, the project's check gives 12.26 mW of standard cells, 1.4% above sign-off's.

## Status

Signed off: run r14 read SIGNOFF PASS on commit ba25878, and scan shift, the four-state reset check on the RTL and both netlists, equivalence of the placed netlist with the RTL, the target checks and the view comparisons all passed in the same run.

Closed:
- The specification, the interface specification, the integration notes, the design review record and the release notes (doc/).
- The bit-exact reference model with its generators and tests, the test cases, the RTL with MAC_LANES = 3, the top-level testbench (ten runs), coverage (99.4% of lines, 98.3% of branches) and mutants (86.7% of all drawn, 95.0% in control logic; the survivors are traced in runs/r05).
- The flow from synthesis to GDS, the threshold swap and the hand-off views in the frozen outline, as scripted stages.
- Idle power at SS, which now meets its limit: est_ready waits for est_valid while no input is in progress, so the estimator pins' capture register stands still at idle (design review R24, runs/r11_r13_idle_power.rst).

Open:
- The SRAM clock pins are not gated (R25), which leaves 17.9 mW of estimated SRAM power at idle.
- The block has about twice the planned 52,000 cells (R19), within the locked limit of 200,000.
- Accuracy limits of the arithmetic stand in the specification (R17, R21).
- The idle ratio at SS, 14.8%, has 0.2 points of margin. The threshold swap moves it by about a point from one netlist to the next.

## Release 1.0

Release 1.0 is the layout of commit ba25878, judged by run r14. Closed and open items are as above, and doc/release_notes.rst lists the contents, the limits and the open items. The views are rebuilt from a clean checkout with `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, and the SDC of both modes, under build/csi_engine/), and `make check-views` holds the LEF and the Liberty models to the routed block. The integration notes give each view's corner, parasitics and check.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml. Every result is rebuilt from this checkout, and build/ holds the outputs.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make signoff SIGNOFF_ARGS=--record` | the layout to GDS and the views, the whole sign-off command, then scan shift, the reset checks, equivalence, the target checks and the view comparisons (2 hours 16 minutes on 8 threads in run r14) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make synth`, `make floorplan`, `make place`, `make route`, `make vt` | the flow by stage |
| `make check-targets`, `make power-breakdown` | the project's target checks, and the idle power by class, threshold and unit |
| `make picture`, `make picture-routed` | layout pictures |

The test command is `make ci`. CI runs it as `make -k ci` through `.ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; csi_engine.sv is the top |
| tb/ | the top-level testbench, the four-state reset check, the scan shift bench and the simulation models of the clock gate and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py), unit benches and the floorplan check |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | the layout stages, from floorplan to the routed database and the views |
| scripts/ | the target checks, the power breakdown and the view comparisons |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configuration, the locked limits, the pending list and report excerpts |
| doc/ | the specification (plan.rst), the interface specification, the design review record, the integration notes and the release notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
