# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs and three MAC lanes, clocked by core_clk at 1.0625 GHz (941 ps) and by cfg_clk at 250 MHz for its register port. The modem carries two instances.

Release 1.2 is the current release. A root clock gate by the core_clk pin stops the whole core tree while the engine is idle, with a small always-on set that wakes it, and the SRAM clock gates of release 1.1 are now in the RTL. It is a new synthesis and layout in the same outline, with the same pins and the LEF of release 1.1 byte for byte. One copy's standard cells draw 1.684 mW at idle at SS, where release 1.1 drew 2.431 mW.

![routed csi_engine, release 1.2, the database of runs r19 and r20](doc/images/csi_engine_routed.png)

## Targets and results

Every figure below comes from run r20, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 9d40bd0 beside the locked files (runs/r20_release_1_2.rst, excerpt in signoff/excerpts/r20_release_run.txt). That run read SIGNOFF PASS with 29 checks, its lock check passing beside the locked files, and every project check that `make signoff` runs passed. It rebuilt the database of the first release run of 1.2, r19 on commit eb9d38c, byte for byte, and wrote its timing models anew. The figures of releases 1.0 and 1.1 are in doc/release_notes.rst.

| target (specification) | limit | release 1.2, r20 | checked by |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps, 28 ps uncertainty (cfg_clk 4.0 ns, 120 ps) | +22.3 ps functional, +742.0 ps scan shift | sign-off slack |
| hold at FF and SS | 8 ps uncertainty | +12.7 ps at FF, +35.0 ps at SS | sign-off slack |
| port budgets | est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns, shift 3 ns | met in both modes | sign-off slack, constrained |
| skew at port registers | 47 ps on core_clk | est\_ 27.9 ps, rpt\_ 8.3 ps, scan 28.2 ps after the tree; sign-off 8.8 ps | check-port-skew, sign-off clocks |
| report time, 256 groups, 32 hypotheses | 160,000 / MAC_LANES cycles (53,333 at 3); 49,000 for 1.2 | 47,373 cycles, 142,119 lane cycles | sign-off bench, goals |
| size | 200,000 cells (locked) | 99,106 cells from synthesis, 14,741 registers | sign-off size |
| outline | 1.2:1 at 54% starting utilization, frozen at 41,188 um2 | 222.372 x 185.220 um, 53.97% | check-utilization, floorplan check |
| keep-out | south-east square, a quarter of the east edge, no cells, no M1 to M4 | 46.32 um, no cell, blocked on M1 to M4, open in the LEF, as in 1.1 | floorplan check, check-abstract |
| pins and layers | est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9 | the pins of 1.1, the LEF the same as 1.1's byte for byte | floorplan check, check-release-views, sign-off routing |
| static IR drop | 3% per rail | 1.05% (6.6 mV) at SS | sign-off ir |
| SLVT share | 35% of cells | 6.81% | check-vt |
| gated flops | 92% | 99.20% (14,623 of 14,741) | check-gating |
| idle power, standard cells | 15% of full load; at most 1.70 mW for 1.2 | **1.684 mW**, 10.0% of full load at SS (1.1: 2.431 mW), 2.1% at TT | check-power |
| full-load power, standard cells | at most 2% above 1.1's 16.631 mW | 16.872 mW at SS (1.4% more) | check-power |
| one report per 125 us slot | 50% of full load | 42.1% at SS, 37.0% at TT | check-power |
| SRAMs at idle | their Liberty power no more than their leakage | 0.773 mW, all leakage | check-power |
| SRAM clock slew | 60 ps | at most 23.0 ps at SS | sram-clock-report, sign-off clocks |
| factor recurrence | 7 cycles | 7 cycles | check-recurrence |
| DRC and LVS | no class of error beyond a stock block's | no marker in a judged rule (the deck ran on 88 of 437 windows); LVS passes, with the GDS's metal traced to the cells' pins, since the kit has no device-level deck | sign-off drc, lvs |
| scan | full scan, shift at 100 MHz | 16 chains, 14,741 flops, every chain flushed | scan-check, sign-off slack |
| port arcs against 1.1 | arcs moved by more than 2 ps listed; mean port-register arrival within 10 ps, else re-balance stated | 2,186 arcs moved, listed by group in the integration notes; mean arrival +23.1 ps (est\_) and +19.1 ps (rpt\_) at SS, +13.2 and +11.4 ps at FF, so the modem's re-balance is a condition of the hand-off | check-release-views |
| views | LEF and Liberty within 2 ps of the block | LEF matches; every port arc of both models within 1.0 ps at SS and 0.91 ps at FF (r19's models missed by up to 9.7 ps on rpt_ready, see Status) | check-views |
| equivalence | the netlist equals the RTL | proved by the equivalence checker (124 s); sign-off's equiv passes, and its rtl check passes with 1,505 of 45,040 compare points resting on random cycles | equivalence, sign-off equiv and rtl |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r20 |

Power, the static drop, the timing of paths through the SRAMs and the SRAM clock arrivals rest on the SRAMs' typical-only views, and the drop also on the requirements' estimated SRAM power, so those figures are estimates.

## Status

Signed off: run r20 read SIGNOFF PASS on commit 9d40bd0 for release 1.2, with lock passing beside the locked files, and every project check of the release passed in the same run: scan shift, the four-state reset check on the RTL and the netlists, equivalence, the target checks, the view comparison, the release comparison with 1.1, the report gate, root gate and SRAM gate checks and the idle bench. `make signoff` ended with exit 0.

The first release run of 1.2, r19 on commit eb9d38c, read SIGNOFF PASS on the same database but failed the view comparison on rpt_ready's model arcs. The cause was the layout tool's timer, which by default times a gate's inputs that carry one signal as switching together, where sign-off's timer times them one by one; the models are now written the second way (tools/README.rst, "Known differences").

Commits after 9d40bd0 change only the documents, the run records, the excerpt and the table of runs.

Closed:
- Release 1.2: the root clock gate with its always-on wake logic, and the SRAM clock gates in the RTL (design review P1, P2). Idle standard-cell power falls from 2.431 to 1.684 mW at SS, within the 1.70 mW target, and full load rises by 1.4%, within 2%.
- The clock tree stage places the root gate by the pin and the SRAM gates at their pins, feeds the root gate from the root buffer, and keeps clock gates off SLVT. The floorplan draws the pins of release 1.1, and the LEF is 1.1's byte for byte.
- The tests of the change, outside the locked testbench: the root and SRAM gate checkers and the idle bench as extra benches of sign-off, each failing on its planted fault (root_enable_stuck, sram_gate_open, root_wake_no_startup), and the report gate checker counted on the free clock.
- The view comparison: both timing models lie within 2 ps of the block on every port arc, rpt_ready's included (run r20).
- The specification, the interface specification, the integration notes, the design review record (P1 to P4) and the release notes for 1.2 (doc/).

Open:
- The port registers take the clock 19 to 23 ps later at SS and 11 to 13 ps later at FF than in release 1.1, beyond the tree's aim of 10 ps, because the root gate stands after the root buffer on top of 1.1's tree. The modem's re-balance of its clock branches is a condition of the hand-off, with every moved arc given by group in the integration notes (design review P4). It stands in signoff/pending.
- Leakage fell by 0.024 mW against the plan's aim of 0.15 mW (P3). RTL changes at the largest SLVT groups were measured and not taken, since the flow's scatter hides their gain (run r18). The idle target is met with 0.016 mW of margin. It stands in signoff/pending.
- The SRAM gates' enables have 20.0 ps of setup slack at SS at the least, since the tree left the gates at ICGx1 and ICGx2 with a buffer after each.
- Mutant survivors 19, 22 and 23 stand in arithmetic and dispatch logic that release 1.2 did not change.
- The block has about twice the planned 52,000 cells (R19), within the locked limit of 200,000. Accuracy limits of the arithmetic stand in the specification (R17, R21).

## Releases

Release 1.2 (this README) is the database of commit 9d40bd0, judged by run r20, which is r19's database on commit eb9d38c byte for byte with new timing models. Release 1.1 is the ECO database of commit 10dd3fc (run r16) and release 1.0 the database of commit ba25878 (run r14). A clean checkout of commit 10dd3fc builds both with `make signoff SIGNOFF_ARGS=--record`, or their views alone with `make gds views` and `make eco-views`, which run r17 did again for this release. doc/release_notes.rst gives each release's contents, limits, open items and figures. `make views` builds the 1.2 views under build/csi_engine/ (GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes). The integration notes give each view's corner, parasitics and check.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml. Every result is rebuilt from this checkout, and build/ holds the outputs. The layout runs on 8 threads by default, the count that built the release database, since a layout repeats exactly only at the same count.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, the flow through placement, equivalence, early sign-off, the floorplan check and the period check, with sign-off's lock, design, bench, coverage and mutants checks beside them (884 s in a clean clone here) |
| `make signoff SIGNOFF_ARGS=--record` | the layout to GDS and its views, then the sign-off command and the project's checks side by side (2 hours 2 minutes in run r20, on 8 threads and four sign-off jobs) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make vt` | the flow by stage |
| `make check-targets` | the project's target checks: period and port budgets, SLVT and gating shares, factor recurrence, utilization, port skew, power of both bins |
| `make check-period` | the functional SDC's period, port budgets, uncertainty and derates, and the base bin's SDC against it |
| `make check-power-fast`, `make check-power-base` | idle, full-load and one-report-per-slot power of the fast bin (833 ps) and of the base bin (941 ps) |
| `make check-lanes` | the workload's report time at 3 to 6 lanes |
| `make check-views`, `make check-release-views` | the LEF and Liberty models against the routed block, and against release 1.1's views |
| `make check-root-gate`, `make check-sram-gates`, `make check-idle-wake`, `make check-report-gate` | the root gate over the workload, the SRAM gates over every bench run, the idle bench, and the report controller's gate |
| `make sram-clock-report`, `make power-breakdown` | each SRAM macro's clock and enable figures, and the idle power by class, threshold and unit (`POWER_BIN=base` for the base bin) |
| `make picture`, `make picture-routed` | layout pictures |

The test command is `make ci`. CI runs it as `make -k ci` through `.ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; csi_engine.sv is the top |
| tb/ | the top-level testbench, the four-state reset check, the scan shift bench and the simulation models of the clock gates and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py), unit benches, the idle bench, checkers bound into the bench, planted faults, the floorplan check, and release 1.1's views as fixtures |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | the layout stages, from floorplan to the routed database, the threshold swap and the views, and the pin file |
| scripts/ | the target checks, the power breakdown, the view comparisons and the pin file's generator |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configuration, the locked limits, the pending list and report excerpts |
| doc/ | the specification (plan.rst), the interface specification, the design review record, the integration notes and the release notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
