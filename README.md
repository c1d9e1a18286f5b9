# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs and three MAC lanes, clocked by core_clk at 1.0625 GHz (941 ps) and by cfg_clk at 250 MHz for its register port. The modem carries two instances.

Release 1.1 is the current release. It is release 1.0's layout with a clock gate in front of each SRAM macro's clock pin, added by a functional ECO on the routed 1.0 database, so each macro's clock stops while it has no access. One idle copy now draws 3.20 mW at SS, where release 1.0 drew 20.40 mW, with the same pins, LEF and port timing.

![routed csi_engine, release 1.1, run r16](doc/images/csi_engine_routed.png)

## Targets and results

Every figure below comes from run r16, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 10dd3fc (runs/r16_release_1_1.rst, excerpt in signoff/excerpts/r16_release_run.txt). That run rebuilt the release 1.0 database byte for byte, applied the ECO, and read SIGNOFF PASS on both sign-off configurations (signoff/csi_engine.toml for 1.0 and signoff/csi_engine_eco.toml for 1.1). Every project check that `make signoff` runs passed on both databases. The figures of release 1.0, from run r14, are in doc/release_notes.rst.

| target (specification) | limit | release 1.1, r16 | checked by |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps, 28 ps uncertainty (cfg_clk 4.0 ns, 120 ps) | +21.5 ps functional, +735.7 ps scan shift | sign-off slack |
| hold at FF and SS | 8 ps uncertainty | +12.6 ps at FF, +31.7 ps at SS | sign-off slack |
| port budgets | est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns, shift 3 ns | met in both modes | sign-off slack, constrained |
| skew at port registers | 47 ps on core_clk | est\_ 22.2 ps, rpt\_ 4.7 ps, scan 8.5 ps on the routed ECO; sign-off 22.9 ps | check-port-skew, sign-off clocks |
| report time, 256 groups, 32 hypotheses | 160,000 / MAC_LANES cycles (53,333 at 3) | 47,373 cycles, 142,119 lane cycles | sign-off bench, goals |
| size | 200,000 cells (locked) | 99,130 cells from the patched RTL's synthesis, 14,736 registers | sign-off size |
| outline | 1.2:1 at 54% starting utilization, frozen at 41,188 um2 | 222.372 x 185.220 um, 54.03%, as in 1.0 | check-utilization, floorplan check |
| keep-out | south-east square, a quarter of the east edge, no cells, no M1 to M4 | 46.32 um, no cell, blocked on M1 to M4, open in the LEF, as in 1.0 | floorplan check, check-abstract |
| pins and layers | est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9 | as in 1.0, the LEF the same byte for byte | floorplan check, sign-off routing, check-eco-views |
| static IR drop | 3% per rail | 1.04% (6.6 mV) at SS | sign-off ir |
| SLVT share | 35% of cells | 6.55% | check-vt |
| gated flops | 92% | 99.08% (14,601 of 14,736) | check-gating |
| idle power, standard cells | 15% of full load | 14.6% at SS (2.431 of 16.631 mW), 6.7% at TT | check-power |
| one report per 125 us slot | 50% of full load | 45.1% at SS, 40.0% at TT | check-power |
| factor recurrence | 7 cycles | 7 cycles | check-recurrence |
| DRC and LVS | no class of error beyond a stock block's | no marker in a judged rule (the deck ran on 88 of 437 windows); LVS passes, with the GDS's metal traced to the cells' pins, since the kit has no device-level deck | sign-off drc, lvs |
| scan | full scan, shift at 100 MHz | 16 chains, 14,736 flops, every chain flushed | scan-check, sign-off slack |
| ECO: release 1.0 kept | ports, pins, pin order, outline, placement and clock tree of 1.0, apart from what the change needs | 11 cells added, none moved, resized or removed; the exceptions name the 6 gates and the 6 macros whose clock pins move | sign-off frozen |
| ECO: macro clocks | no macro clock edge in the idle window, every access lands | none in the idle window, none with the enable low outside reset and scan_en; all ten bench runs pass | check-sram-clocks, sign-off bench |
| ECO: SRAMs at idle | below 0.1 mW (estimate) | **0.773 mW**, all of it the macros' leakage (their internal power 0.000 mW, from 17.93 mW); not met, see Status | check-power |
| ECO: sign-off power | at most 37.5 mW | 26.98 mW (43.01 mW in 1.0) | sign-off goals |
| ECO: views | LEF as 1.0's, port arcs within 2 ps | LEF the same byte for byte, port arcs within 0.04 ps; core_clk's max_clock_tree_path arc 27 ps later at SS (design review R26) | check-eco-views |
| equivalence | the ECO netlist equals the patched RTL | proved, with hints from the release's synthesis | equivalence, sign-off equiv and rtl |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on both configurations, 28 and 29 checks | r16 |

Power, the static drop, the timing of paths through the SRAMs and the SRAM clock arrivals rest on the SRAMs' typical-only views, and the drop also on the requirements' estimated SRAM power, so those figures are estimates.

Sign-off's power figure, 26.98 mW over the whole workload window at SS, is 12.05 mW of standard cells, 1.94 mW of the SRAMs' Liberty power and 13.0 mW of the requirements' SRAM estimates (2.5 mW for each 256x128 and 1.5 mW for each 256x64), which the command adds for IR analysis. In release 1.0 the SRAMs' Liberty share was 17.93 mW.

## Status

Signed off: run r16 read SIGNOFF PASS on commit 10dd3fc for release 1.0 and for release 1.1. In the same run scan shift, the four-state reset check on the RTL and the netlists, equivalence of each database's netlist with its RTL, the target checks, the view comparisons and the report gate check passed on both databases, and the ECO's view comparison against 1.0 and the SRAM clock check on release 1.1. Sign-off's lock check had nothing to compare in r16, whose clone stood apart from the locked files, and passed on the same commit in a clone beside them.

Later commits change the documents, the run records, the pending list, the excerpts and the report gate checker, which now binds into the clock-gate cell so that sign-off's mutant runs see it (commit f0a8c24, runs/r16_release_1_1.rst).

Closed:
- Release 1.1: the SRAM clocks are gated (design review R25), by an ECO that adds 11 cells and moves, resizes or removes none, with the frozen outline, pins, placement and clock tree of 1.0 kept (sign-off's frozen check).
- The specification, the interface specification, the integration notes, the design review record (with the release 1.1 plan's cases E1 to E5 and R26) and the release notes (doc/).
- The bit-exact reference model with its generators and tests, the test cases, the RTL with MAC_LANES = 3, the top-level testbench (ten runs), coverage (99.4% of lines, 98.3% of branches) and mutants (86.7% of all drawn, 95.0% in control logic by the design's own bench in r16), the ECO's checkers of the SRAM clocks and of the report controller's unit gate. With the report gate checker bound into the clock-gate cell, sign-off's mutant runs catch mutant 107, and 20 of 20 control mutants are caught.
- The flow from synthesis to GDS, the threshold swap, the ECO and the hand-off views in the frozen outline, as scripted stages.
- The view comparisons, each seen failing on a damaged copy (runs/views_on_bad_inputs.rst).

Open:
- The ECO's figure of 0.1 mW for the SRAMs at idle is not met: 0.773 mW remain, all of it the macros' Liberty leakage, which no clock gate reaches (signoff/pending).
- The block has about twice the planned 52,000 cells (R19), within the locked limit of 200,000.
- Accuracy limits of the arithmetic stand in the specification (R17, R21).
- The idle ratio at SS, 14.6%, has 0.4 points of margin.
- Mutant survivors 18, 21, 22 and 27 of run r05 still stand, each traced there to a change that no port shows at three lanes.
- The ECO's view comparison reads the LEF and the port arcs, not the models' clock-tree arcs, which move by 27 ps at SS in 1.1. The integration notes give them (design review R26).
- The SRAM clock checker binds into the store wrapper, which sign-off's flattened mutant netlist lacks, so it kills no mutant there. Its own check and the fault sram_gates_removed show it failing on ungated macros.

## Releases

Release 1.1 (this README) is the ECO database of commit 10dd3fc, judged by run r16. Release 1.0 is the database of commit ba25878, judged by run r14, and the same checkout still builds and signs it off, byte for byte (run r16). doc/release_notes.rst gives both releases' contents, limits, open items and figures. `make views` builds the 1.0 views under build/csi_engine/, and `make eco-views` the 1.1 views under build/csi_engine_eco/ (GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes). The integration notes give each view's corner, parasitics and check.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml for release 1.0 and signoff/csi_engine_eco.toml for release 1.1. Every result is rebuilt from this checkout, and build/ holds the outputs. The layout runs on 8 threads by default, the count that built both release databases, since a layout repeats exactly only at the same count.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make signoff SIGNOFF_ARGS=--record` | both releases to GDS and their views, the sign-off command on both configurations side by side, then the project's checks on both databases (4 hours 25 minutes in run r16, on 8 threads and three sign-off jobs for each configuration) |
| `make views`, `make eco-views` | GDS, LEF, Liberty, netlist, SPEF and SDC of release 1.0 and of release 1.1 |
| `make synth`, `make floorplan`, `make place`, `make route`, `make vt` | the release 1.0 flow by stage |
| `make eco-synth`, `make eco-place`, `make eco-route`, `make eco-gds` | the release 1.1 ECO by stage, from the routed 1.0 database |
| `make check-targets`, `make eco-checks` | the project's target checks on release 1.0, and every project check on release 1.1 |
| `make eco-place-report` | each SRAM macro's clock, gate enable, read and hold figures, before and after the ECO |
| `make check-sram-clocks`, `make check-report-gate` | the bench with the SRAM clock checker, and the workload with the report gate checker |
| `make power-breakdown` | the idle power by class, threshold and unit |
| `make picture`, `make picture-routed`, `make eco-picture` | layout pictures |

The test command is `make ci`. CI runs it as `make -k ci` through `.ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL of release 1.0, one module per file; csi_engine.sv is the top |
| eco/ | the patches of release 1.1 to rtl/ and tb/, and the design file of the patched copy |
| tb/ | the top-level testbench, the four-state reset check, the scan shift bench and the simulation models of the clock gate and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py), unit benches, the floorplan check, checkers bound into the bench, and the planted faults |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | the layout stages, from floorplan to the routed database, the ECO and the views |
| scripts/ | the target checks, the power breakdown and the view comparisons |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configurations, the locked limits, the pending list and report excerpts |
| doc/ | the specification (plan.rst), the interface specification, the design review record, the integration notes and the release notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
