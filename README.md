# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs and three MAC lanes, and a register port on cfg_clk at 250 MHz. The modem carries two instances.

Release 1.3 is the current release. One database serves two speed bins: the fast bin runs core_clk at 1.2 GHz (833 ps), and the base bin at the requirements' 1.0625 GHz (941 ps), where every target of the requirements is met. It is a new synthesis and layout of release 1.2's block, aimed at 833 ps, in the same outline with the same pins and the LEF of release 1.2 byte for byte. The report link's select, the SRAM gates' enables and the hypothesis engines' products were restructured for the shorter period, with no cycle added anywhere.

![routed csi_engine, release 1.3, the database of runs r23 and r27](doc/images/csi_engine_routed.png)

## Targets and results

Every figure below comes from release run r27, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit c5547f6 beside the locked files (runs/r25_r27_release_1_3.rst, excerpt in signoff/excerpts/r27_release_run.txt). That run read SIGNOFF PASS with its lock check passing beside the locked files, and every project check that `make signoff` runs passed. Its database is that of runs r23 and r26 and of layout L4 of run r22, byte for byte. The fast bin is judged with the functional SDC at 833 ps, the base bin's power on the same database with the workload run at 941 ps. The figures of releases 1.0 to 1.2 are in doc/release_notes.rst.

| target (specification) | limit | fast bin, 833 ps (r27) | base bin, 941 ps (r27) | checked by |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 28 ps uncertainty; core_clk 833 ps in the fast bin, 941 ps (the requirements') in the base bin; cfg_clk 4.0 ns, 120 ps | +8.8 ps functional (rpt_ready to the report registers), +626.8 ps scan shift | met: the same paths with 108 ps more | sign-off slack at 833 ps |
| hold at FF and SS | 8 ps uncertainty | +12.8 ps at FF, +30.2 ps at SS | the same, hold does not depend on the period | sign-off slack |
| port budgets | est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns as absolute delays, shift 3 ns | met in both modes | met, the same absolute budgets | sign-off slack, constrained; check-period |
| skew at port registers | 5% of the period or 30 ps: 41.7 ps at 833 ps | est\_ 16.4 ps, rpt\_ 3.1 ps, scan 21.6 ps after the tree; sign-off 10.7 ps | within 47 ps | check-port-skew, sign-off clocks |
| report time, 256 groups, 32 hypotheses | 160,000 / MAC_LANES cycles; 49,000 at 3 lanes for 1.3 | 47,373 cycles at 3 lanes (39.5 us); 33,023, 28,890 and 26,244 at 4, 5 and 6 lanes | 47,373 cycles (44.6 us) | sign-off bench and goals, check-lanes |
| size | 200,000 cells (locked) | 103,453 cells from synthesis, 15,170 registers | the same database | sign-off size |
| outline | 1.2:1 at 54% starting utilization, frozen at 41,188 um2 | 222.372 x 185.220 um, 55.14% starting utilization inside the frozen outline | the same | check-utilization, floorplan check |
| keep-out | south-east square, a quarter of the east edge, no cells, no M1 to M4 | 46.32 um, no cell, blocked on M1 to M4, open in the LEF, as in 1.2 | the same | floorplan check, check-abstract |
| pins and layers | est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9 | the pins of 1.2, the LEF the same as 1.2's byte for byte | the same | floorplan check, check-release-views, sign-off routing |
| static IR drop | 3% per rail | 1.15% (7.2 mV) on VDD and 1.07% on VSS at SS, at the fast bin's power | lower, at less power | sign-off ir |
| SLVT share | 35% of cells | 8.42% (10,246 of 121,654) | the same | check-vt |
| gated flops | 92% | 99.22% (15,052 of 15,170) | the same | check-gating |
| idle power, standard cells | 15% of full load; the base bin at most 13.5% | 2.017 mW, 10.3% of full load at SS (2.0% at TT) | **2.002 mW, 11.4%** of full load at SS (release 1.2: 1.684 mW, 10.0%), 2.2% at TT | check-power-fast, check-power-base |
| full-load power, standard cells | the base bin at most 10% above 1.2's 16.872 mW (18.559 mW) | 19.631 mW at SS | **17.539 mW** at SS (3.9% more than 1.2) | check-power-fast, check-power-base |
| one report per 125 us slot | 50% of full load | 38.6% at SS, 33.0% at TT | 43.0% at SS, 37.1% at TT | check-power-fast, check-power-base |
| SRAMs at idle | their Liberty power no more than their leakage | 0.773 mW, all leakage | 0.773 mW, all leakage | check-power |
| SRAM clock slew | 60 ps | at most 23.4 ps at SS | the same | sram-clock-report, sign-off clocks |
| SRAM gate enables | gating setup at 833 ps | 239.5 ps or more at SS (release 1.2: 20.0 ps at 941 ps) | more | sram-clock-report, sign-off slack |
| factor recurrence | 7 cycles | 7 cycles | 7 cycles | check-recurrence |
| DRC and LVS | no class of error beyond a stock block's | no marker in a judged rule (the deck ran on 88 of 437 windows); LVS passes, with the GDS's metal traced to the cells' pins, since the kit has no device-level deck | the same GDS | sign-off drc, lvs |
| scan | full scan, shift at 100 MHz | 16 chains, 15,170 flops, every chain flushed | the same | scan-check, sign-off slack |
| port arcs against 1.2 | arcs moved by more than 2 ps listed; mean register arrival within 5 ps of 1.2's (280.8 ps at SS, 171.6 ps at FF) | 2,098 arcs moved by more than 2 ps (1,081 at SS, 1,017 at FF), listed by group in the integration notes; core_clk's mean register arrival 282.1 ps at SS (+1.3 ps) and 172.1 ps at FF (+0.5 ps), cfg_clk's -0.8 and -0.3 ps | the same arcs | check-release-views |
| modem's margins | at the clocking that the integration notes state | every margin positive at 833 ps: the least are rpt_ready's setup, 54.8 ps at SS, and the rpt\_ outputs' hold, 41.0 ps at FF | every margin positive: rpt_ready's setup 162.8 ps at SS, rpt\_ outputs' hold 41.0 ps at FF | check-release-views (scripts/modem_margins.py) |
| views | LEF and Liberty within 2 ps of the block | LEF matches; every port arc of both models within 0.71 ps of the block | the base bin's SDC is the fast bin's with the period at 941 ps | check-views, check-period |
| equivalence | the netlist equals the RTL | proved by the equivalence checker; sign-off's equiv and rtl pass, rtl with 1,773 of 46,324 points resting on random cycles | the same netlist | equivalence, sign-off equiv and rtl |
| mutants | sign-off's bound | 80.0% of all and 95.0% of control mutants by the locked bench alone; with the extra benches only 22 and 23 survive, which change no output in a reachable state | the same | sign-off mutants, check-survivors |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passing, with the functional SDC at 833 ps | the same database | r27 |

Power, the static drop, the timing of paths through the SRAMs and the SRAM clock arrivals rest on the SRAMs' typical-only views, and the drop also on the requirements' estimated SRAM power, so those figures are estimates.

## Status

Signed off. Release run r27 on commit c5547f6 read SIGNOFF PASS with the functional SDC at 833 ps, its lock check passing beside the locked files, and every project check of the release passed in the same run: scan shift, the four-state reset check on the RTL and the netlists, equivalence, the target checks with the period check and both power bins, the lane-count runs, the view comparison, the release comparison with 1.2 and the modem's margins, the report link, survivor case, report gate, root gate and SRAM gate checks and the idle bench.

The first release run, r23 on commit b573e5d, built the same database and failed sign-off's rtl check alone: under the whole run's load the check left its first reading of the RTL after about 85 minutes for a second one, which named the registers of unpacked arrays apart from the netlist. With every time-out tripled (patience = 3) the check kept to its first reading, alone on r23's database (run r24) and within whole runs r26 and r27. r26 failed only because the pending list still held the rtl row over an item that passed, and r27 ran without the row (runs/r25_r27_release_1_3.rst).

Commits after c5547f6 change the documents, the run records, the excerpts and the table of runs, and four things outside the design: the port file reader of the view comparison fails on an arc given twice, `make -n signoff` no longer starts sign-off, tools/README.rst gives the tool versions, and `make check-gram-abort` holds the Gram reads cut off by an abort. Run r28 rebuilt the release database from commit c5547f6 byte for byte on a replaced machine, and the view checks passed on it with the new reader (runs/r28_rebuild_on_replaced_machine.rst). No whole sign-off has run on a commit after c5547f6.

Closed:
- Release 1.3: the block closes at 833 ps with the functional SDC's period set once and the port budgets held absolute. Release 1.2's database, built for 941 ps, missed 833 ps by 89.6 ps before its threshold swap (run r21). Synthesis and layout aimed at 833 ps met it with the RTL of 1.2 (run r22, L1), and the RTL changes of the plan took the routed block from +1.2 to +3.4 ps and the SLVT share after the swap from 11.7% to 8.4% (L1 to L4).
- The report link (design review S1): rpt_ready stays unregistered and meets one 2:1 multiplexer a bit, and each rpt\_ port has a register of its own. A planted registered rpt_ready fails the locked bench's backpressure run.
- The SRAM gates (S2): each gate takes a registered look-ahead of its macro's access, with 239.5 ps or more of gating setup at SS. A checker over every bench run holds the look-ahead to each cycle's access and fails on a look-ahead one cycle late.
- The hypothesis engines: products and squares registered apart and added in the accumulation, the G_eff mix in one sum, with no stage added and the write-back on the same cycle.
- The base bin on the same database (S4): idle 11.4% of full load at SS against 13.5%, full load 3.9% above release 1.2 against 10%, one report per slot 43.0%.
- The port clocking (S3): core_clk's mean register arrival within 1.3 ps of release 1.2's at SS and FF, and every modem margin positive at 833 ps at the clocking that the integration notes state, so the fast bin adds no condition at the modem.
- Survivor 18 of r23's mutants check, lane 2's saturated numerator of the factor's second column, which run r05 had taken to be unreachable: a generated case reaches it, sign-off runs it as an extra bench, `make check-survivors` runs it on the RTL, and a planted fault fails it. Survivors 22 and 23 change no output in any reachable state (tests/survivors/README.rst), an argument made by reading the RTL.
- A Gram read granted in the cycle of an abort or the cycle before still raises gram_rvalid after the dispatch has stopped waiting for it. `make check-gram-abort`, added after c5547f6 and run in CI and among the release checks, binds a checker into the dispatch that follows every grant to its answer and fails if a word of an earlier abort is loaded. It passes on the locked bench's three aborting runs and on two unit-bench aborts that cut a read off. report_begin is raised only while the dispatch is stopped, so it cuts no read off. The planted fault gram_abort_stray_load fails the check.
- The checks of the release, outside the locked testbench: the lane-count runs at 3 to 6 lanes, the period check of the functional SDC and of the base bin's, the power check of both bins, and the release comparison against release 1.2 with the modem's margins. Each was seen failing on bad inputs: the lane, period and power checks by tests/targets_on_bad_inputs.sh, the comparison and the margin script by hand (runs/targets_on_bad_inputs.rst).
- Corrections: the specification's unit row of the covariance working set gives eight entries a set, and the release 1.1 sign-off excerpt no longer quotes lock lines that name a folder outside the repository.
- The specification, the integration notes, the design review record (S1 to S4, and Q1 to Q4 of the withdrawn area plan) and the release notes for 1.3 (doc/).

Open:
- The worst setup path of the fast bin is rpt_ready into the report registers, at +8.8 ps. Its buffer tree carries a hold buffer of 66 ps at SS, which the repair put in for the FF hold check at the flow's 15 ps margin (run r22).
- The precoded Gram unit's rank-1 rounding constant is caught by the hypothesis array's unit bench (173 failures when it is removed) but by no run of the locked bench, in release 1.2's RTL as in 1.3's.
- Of 34 single-term edits of the SRAM look-ahead logic, 21 pass every bench run, because in every reachable state another term decides the result. The terms were kept, since the look-ahead is then exact by each unit's own next-state logic and not by cross-unit invariants, but a mutant there cannot be caught.
- Mutant survivors 22 and 23 of sign-off's mutants check stay listed as survivors, since no bench can catch them. Their equivalence rests on an argument made by reading the RTL, not on a proof by a tool. The rtl check's proof leaves 1,773 of 46,324 compare points on random cycles.
- No run of the locked bench aborts within two cycles of a Gram grant, so the Gram abort check takes its cut-off reads from the hypothesis array's unit bench alone (two aborts, one cut-off read each), and the stray load that its fault plants passes the locked bench.
- The block has about twice the planned 52,000 cells (R19), within the locked limit of 200,000. Accuracy limits of the arithmetic stand in the specification (R17, R21).

## Releases

Release 1.3 (this README) is the database of commit c5547f6, signed off by run r27. The same database was built by release runs r23 (commit b573e5d) and r26 (commit e7ac6e0), which failed the rtl check. Release 1.2 is the database of commit 9d40bd0 (run r20), release 1.1 the ECO database of commit 10dd3fc (run r16) and release 1.0 the database of commit ba25878 (run r14). A clean checkout of commit 9d40bd0 builds and signs off release 1.2 with `make signoff SIGNOFF_ARGS=--record`, and one of commit 10dd3fc builds releases 1.0 and 1.1 with the same command. doc/release_notes.rst gives each release's contents, limits, open items and figures. `make views` builds the 1.3 views under build/csi_engine/ (GDS, LEF, Liberty at SS and FF, netlist, SPEF, the functional SDC of each bin and the scan shift SDC). The integration notes give each view's corner, parasitics and check.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml. Every result is rebuilt from this checkout, and build/ holds the outputs. The layout runs on 8 threads by default, the count that built the release database, since a layout repeats exactly only at the same count.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, the flow through placement, equivalence, early sign-off, the survivor cases, the Gram abort check, the floorplan check and the period check, with sign-off's lock, design, bench, coverage and mutants checks beside them (615 s for .ci/run in a clean clone of commit 09ff14d on the replaced machine of run r28, with an empty HOME and no environment but PATH) |
| `make signoff SIGNOFF_ARGS=--record` | the layout to GDS and its views, then the sign-off command and the project's checks side by side (1 hour 52 minutes in run r27, on 8 threads and four sign-off jobs) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make vt` | the flow by stage |
| `make check-targets` | the project's target checks: period and port budgets, SLVT and gating shares, factor recurrence, utilization, port skew, power of both bins |
| `make check-period` | the functional SDC's period, port budgets, uncertainty and derates, and the base bin's SDC against it |
| `make check-power-fast`, `make check-power-base` | idle, full-load and one-report-per-slot power of the fast bin (833 ps) and of the base bin (941 ps) |
| `make check-lanes` | the workload's report time at 3 to 6 lanes |
| `make check-views`, `make check-release-views` | the LEF and Liberty models against the routed block, and the LEF, port arcs, clock arrivals and the modem's margins against release 1.2's views |
| `make check-root-gate`, `make check-sram-gates`, `make check-idle-wake`, `make check-report-gate`, `make check-report-link` | the root gate over the workload, the SRAM gates and their look-ahead enables over every bench run, the idle bench, the report controller's gate, and the report link under backpressure |
| `make check-survivors` | the generated survivor cases against their generator, and each case on the RTL against the model's report |
| `make check-gram-abort` | the Gram abort checker over the locked bench's aborting runs and two unit-bench aborts, which must cut at least one read off |
| `make period-study` | a stage's database timed against the functional SDC by unit, check kind and register bank |
| `make sram-clock-report`, `make power-breakdown` | each SRAM macro's clock and enable figures, and the idle power by class, threshold and unit (`POWER_BIN=base` for the base bin) |
| `make picture`, `make picture-routed` | layout pictures |

The test command is `make ci`. CI runs it as `make -k ci` through `.ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; csi_engine.sv is the top |
| tb/ | the top-level testbench, the four-state reset check, the scan shift bench and the simulation models of the clock gates and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py), the survivor cases and their bench (tests/survivors), unit benches, the idle bench, checkers bound into the bench, planted faults, the floorplan check, and release 1.1's and 1.2's views as fixtures |
| constraints/ | SDC of the functional and scan shift modes; the functional SDC sets the fast bin's period, and make writes the base bin's from it |
| flow/ | the layout stages, from floorplan to the routed database, the threshold swap and the views, and the pin file |
| scripts/ | the target checks, the power breakdown, the view comparisons and the pin file's generator |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configuration, the locked limits, the pending list and report excerpts |
| doc/ | the specification (plan.rst), the interface specification, the design review record, the integration notes and the release notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
