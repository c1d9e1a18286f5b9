# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs and three MAC lanes, and a register port on cfg_clk at 250 MHz. The modem carries two instances.

Release 1.4 is the current release. It gives the block a spare-cell base and proves it with one metal-only ECO. The base is release 1.3's RTL laid out again in the same outline with 57 clusters of 18 spare cells. The ECO, the hand-off database, connects 20 of those spares by metal and vias alone on the base's routed database, so that the hypothesis dispatch drops the Gram answers of reads that an abort, report_begin or a reset cut off by its own state, whatever the store's latency. Both databases serve the two speed bins of release 1.3, the fast bin at 1.2 GHz (833 ps) and the base bin at the requirements' 1.0625 GHz (941 ps), and keep release 1.3's pins and LEF byte for byte.

![routed ECO database of release 1.4, spare clusters highlighted and wires above M3 hidden](doc/images/csi_engine_routed.png)

## Targets and results

Every figure below comes from release run r32, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit ae2b31b beside the locked files (runs/r31_r32_release_1_4.rst, excerpts in signoff/excerpts/r32_release_run.txt). The run built both databases, ran sign-off on each and every project check of both. The base and the ECO give the same figure where one column stands. The figures of releases 1.0 to 1.3 are in doc/release_notes.rst.

| target (specification) | limit | fast bin, 833 ps | base bin, 941 ps | checked by |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 28 ps uncertainty; core_clk 833 ps in the fast bin, 941 ps in the base bin; cfg_clk 4.0 ns, 120 ps | +19.5 ps functional on both databases (release 1.3: +8.8 ps), +725.7 ps scan shift | met: the same paths with 108 ps more | sign-off slack at 833 ps |
| hold at FF and SS | 8 ps uncertainty | +13.2 ps at FF, +32.3 ps at SS | the same | sign-off slack |
| port budgets | est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns as absolute delays, shift 3 ns | met in both modes | met, the same absolute budgets | sign-off slack, constrained; check-period |
| skew at port registers | 5% of the period or 30 ps: 41.7 ps at 833 ps | sign-off 12.3 ps; the ECO's routed block est\_ 12.9 ps, rpt\_ 5.8 ps, scan 4.6 ps; the base after the tree (estimated wires) est\_ 41.6 ps | within 47 ps | sign-off clocks, check-port-skew |
| report time, 256 groups, 32 hypotheses | 160,000 / MAC_LANES cycles; 49,000 at 3 lanes | 47,373 cycles at 3 lanes (39.5 us); 33,023, 28,890 and 26,244 at 4, 5 and 6 lanes | 47,373 cycles (44.6 us) | sign-off bench and goals, check-lanes |
| size | 200,000 cells (locked) | 103,447 cells from synthesis of the base, 102,376 of the patched RTL; 122,950 placed, 1,026 of them spares | the same databases | sign-off size |
| outline | 1.2:1 at 54% starting utilization, frozen at 41,188 um2 | 222.372 x 185.220 um, 55.14% starting utilization | the same | check-utilization, floorplan check |
| keep-out | south-east square, a quarter of the east edge, no cells, no M1 to M4 | 46.32 um, no cell, no spare cluster, blocked on M1 to M4 | the same | floorplan check, check-abstract |
| pins and layers | est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9 | release 1.3's pins; the LEF of both databases equals release 1.3's byte for byte | the same | floorplan check, check-release-views, check-eco-views |
| static IR drop | 3% per rail | 1.17% (7.4 mV) on VDD and 1.07% on VSS at SS | lower, at less power | sign-off ir |
| SLVT share | 35% of cells | 7.86% | the same | check-vt |
| gated flops | 92% | 99.18% (15,158 of 15,284, spare flops included) | the same | check-gating |
| idle power, standard cells | 15% of full load; the base bin at most 13.5% | 2.011 mW, 9.9% of full load at SS (2.0% at TT) | **1.995 mW, 11.0%** of full load at SS, 2.2% at TT | check-power-fast, check-power-base |
| full-load power, standard cells | the base bin at most 10% above 1.2's 16.872 mW (18.559 mW) | 20.251 mW at SS | **18.088 mW** at SS (7.2% above 1.2, release 1.3: 17.539 mW) | check-power-fast, check-power-base |
| one report per 125 us slot | 50% of full load | 38.4% at SS, 32.9% at TT | 42.8% at SS, 37.1% at TT | check-power-fast, check-power-base |
| SRAMs at idle | their Liberty power no more than their leakage | 0.773 mW, all leakage | 0.773 mW, all leakage | check-power |
| SRAM clock slew | 60 ps | 23.4 ps at most at SS | the same | sign-off clocks |
| factor recurrence | 7 cycles | 7 cycles | 7 cycles | check-recurrence |
| DRC and LVS | no class of error beyond a stock block's | no marker in a judged rule, the deck on 88 of 437 windows, and on the ECO with two more seeds (sign-off's own run judged 4 of the 15 windows that the ECO touches and the run with seed 2 one of the same 4, both with no marker in a judged rule; the run with seed 3 had not ended when this README was written); LVS passes with the GDS's metal traced to the cells' pins | the same GDS | sign-off drc, lvs |
| scan | full scan, shift at 100 MHz | 16 chains, 15,284 flops with the 114 spare flops, every chain flushed on both netlists | the same | scan-check, sign-off slack |
| port arcs against 1.3 | arcs moved by more than 2 ps listed; mean register arrival within 5 ps of 1.3's (282.1 ps at SS, 172.1 ps at FF) | 1,920 arcs moved by more than 2 ps (1,037 at SS, 883 at FF), listed by make; core_clk's mean register arrival 280.4 ps at SS (-1.7 ps) and 170.2 ps at FF (-1.9 ps), cfg_clk's +2.2 and +1.2 ps | the same arcs | check-release-views |
| modem's margins | at the clocking that the integration notes state | every margin positive at 833 ps: the least are the rpt\_ outputs' hold, 35.3 ps at FF, and est\_ inputs' setup, 70.5 ps at SS; rpt_ready's setup 80.9 ps at SS (release 1.3: 54.8 ps) | every margin positive | check-release-views (scripts/modem_margins.py) |
| views | LEF and Liberty within 2 ps of the block | LEF matches; every port arc of both models within 2 ps of the block, on both databases | the base bin's SDC is the fast bin's with the period at 941 ps | check-views, check-period |
| equivalence | the netlist equals the RTL | the base's placed and final netlists equal release 1.3's RTL, the ECO's netlist the patched RTL, by the equivalence checker; sign-off's equiv and rtl pass on both | the same netlists | equivalence, equivalence-final, sign-off equiv and rtl |
| mutants | sign-off's bound | base: 80.0% of all and 95.0% of control mutants by the locked bench alone, 93.3% and 100% with the extra benches; ECO: stopped in r32 on the stray-answer bench; a run of coverage and mutants alone on commit 4945a23 passed with 83.3% of all and 95.0% of control mutants by the locked bench alone, 96.7% and 100% with the extra benches | the same | sign-off mutants |
| ECO | metal and vias alone | 0 cells added, removed, moved or resized; 16 spare gates and 4 spare flops used, 25 nets rerouted, 12 layers changed (V1 to M7); touched paths +96.3 ps setup and +39.0 ps hold | the same | sign-off frozen, ECO stage, eco-record |
| sign-off | SIGNOFF PASS | base: **SIGNOFF PASS**, 29 checks passing; ECO: SIGNOFF FAIL on coverage and mutants alone, 28 checks passing (pending) | the same databases | r32 |

Power, the static drop, the timing of paths through the SRAMs and the SRAM clock arrivals rest on the SRAMs' typical-only views, and the drop also on the requirements' estimated SRAM power, so those figures are estimates.

## Status

Not signed off. Release run r32 on commit ae2b31b built both databases and read SIGNOFF PASS on the base, with 29 checks passing, and SIGNOFF FAIL on the ECO, whose coverage and mutants checks stopped in error: the ECO's stray-answer bench, an extra bench of its configuration, ended its runs on its checker's summary line, where sign-off reads BENCH PASS. Every other check of the ECO passed, frozen, equiv, rtl, slack, drc and faults among them, and every project check of both databases passed: scan shift and the four-state reset check on both netlists, equivalence of both, the target checks with both power bins, the lane-count runs, the view comparisons with release 1.3 and the modem's margins, the report link, survivor case, gate checks, the idle bench, the floorplan check and the ECO's stray-answer check. Commit 4945a23 makes the bench end on BENCH PASS, which runs in sign-off's simulator and in the project's, but no whole sign-off has judged it, so the ECO's coverage and mutants checks stand in signoff/pending. The first release run, r31 on commit 47d8ecc, built the same databases and signed the base off, and the same bench failed there on its inputs at the clock edge (runs/r31_r32_release_1_4.rst).

Release 1.3 (commit c5547f6, run r27) stays the signed-off release, and its database is built from that commit.

Closed:
- The spare-cell base (B1, design review K3): 57 clusters of 18 LVT cells, 1,026 in all, 123.8 um2, placed by query after the first global placement on a 25 um grid and a 12.5 um grid by the control units, outside the halos and the keep-out. The spare flops shift in the chains of their own clock: 106 behind the root gate, 4 on the free core_clk by the wake logic, 4 on cfg_clk in chain 15. The floorplan check holds the placed design to the specification's spare-cell table and fails on a copy with a cluster missing (runs/spares_on_bad_inputs.rst).
- Closure of the base (B2, K2): setup +19.5 ps at 833 ps and hold +13.2 ps at FF by sign-off, every port budget in both modes, core_clk's mean register arrival within 1.9 ps of release 1.3's, every modem margin positive, both bins' power, SLVT, gating and IR within their targets. The threshold swap keeps 80 ps on the control units' endpoints where the logic allows and reports it by unit, leaves the spares at LVT and leaves the drivers of output ports as they are.
- rpt_ready's hold buffer: the FF hold check through the report select needs about 42 ps, which the path has without a buffer, and the 66 ps buffer came from the flow's 15 ps hold margin. The repair now keeps 5 ps on rpt_ready, the buffer is gone from the select's fan-out, and rpt_ready's setup margin at the modem grew from 54.8 to 80.9 ps (runs r29 and r30).
- The ECO's change (B3, K1): the dispatch counts the Gram answers owed for its grants and takes an answer only when it is the last grant's, so a stray word never loads a bank and never delays or replaces a later read, for a store of up to six cycles. ``make check-gram-abort-eco``, in CI and among the release checks, passes 23 runs on the patched RTL. On a planted store two cycles late release 1.3's dispatch loads the stray word in four of them, and four faults of the change fail the check (runs/gram_stray_answers_tests.rst).
- The metal-only ECO (B4): 16 spare gates and 4 spare flops connected by metal and vias alone, 25 nets rerouted, no router or antenna violation, and no cell added, removed, moved or resized by the ECO stage's own comparison and by sign-off's frozen check. The equivalence checker proves the ECO netlist equal to the patched RTL, with a map of the spare flops to the registers they hold.
- The tests outside the locked testbench: the stray-answer bench as an extra bench of the ECO's sign-off and on the project's simulator, the floorplan check of the spares, the scan shift check on both netlists, the equivalence checker on the base's placed and final netlists and on the ECO's, and the locked bench on both netlists in sign-off.

Open:
- The ECO's coverage and mutants checks (signoff/pending): the stray-answer bench that ends on BENCH PASS (commit 4945a23) passed both in a run of those checks alone (83.3% of all and 95.0% of control mutants by the locked bench alone), but no whole release run has judged it. A `make signoff SIGNOFF_ARGS=--record` from a clean checkout of a commit at or after 4945a23 is the step that remains to sign release 1.4 off.
- The ECO changes 12 mask layers, V1 to M7, because the router reroutes each touched net whole. A route of the new connections alone, with the old wires kept, was not tried.
- Of the 15 DRC windows that the ECO's shapes touch, sign-off's DRC run judged 4 and the run with seed 2 one of those 4, with no marker in a judged rule; the run with seed 3 had not ended when this README was written, so 11 stand unjudged (K4).
- The count of answers owed holds the drop for a store of up to six cycles, not for every latency.
- The swap keeps less than 80 ps on the report formatter's registers (32.8 ps, held by rpt_ready's select) and on two SRAM look-ahead registers (66.1 ps), both under 80 ps before the swap.
- The base's est\_ port-register skew after the tree, with estimated wires, is 41.6 ps against 41.7 ps. The routed block reads 12.3 ps in sign-off.
- The base bin's full-load power rose from 17.539 to 18.088 mW (limit 18.559 mW), by the spare flops behind the root gate and the control units' LVT cells.
- From release 1.3: the rank-1 rounding constant and 21 of 34 SRAM look-ahead terms that no locked run catches, survivors 22 and 23 argued from the RTL, the rtl check's points on random cycles, and the block's size against the planned 52,000 cells (R19), within the locked 200,000.

## Releases

Release 1.4 (this README) is the base and ECO databases of commit ae2b31b, judged by run r32. Release run r31 on commit 47d8ecc built the same databases byte for byte and signed the base off, but the ECO's stray-answer bench failed in sign-off's simulator. Release 1.3 is the database of commit c5547f6 (run r27), release 1.2 that of commit 9d40bd0 (run r20), release 1.1 the ECO database of commit 10dd3fc (run r16) and release 1.0 the database of commit ba25878 (run r14). A clean checkout of each commit builds and signs off its release with `make signoff SIGNOFF_ARGS=--record`. doc/release_notes.rst gives each release's contents, limits, open items and figures. `make views eco-views` builds the 1.4 views: the base's under build/csi_engine/ and the hand-off views of the ECO under build/csi_engine_eco/ (GDS, LEF, Liberty at SS and FF, netlist, SPEF, the functional SDC of each bin and the scan shift SDC). The integration notes give each view's corner, parasitics and check, and how a metal-only ECO is made on this block.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml for the base and signoff/csi_engine_eco.toml for the ECO. Every result is rebuilt from this checkout, and build/ holds the outputs. The layout runs on 8 threads by default, the count that built the release databases, since a layout repeats exactly only at the same count.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, the flow through placement, equivalence, early sign-off, the survivor cases, the Gram abort check and the ECO's stray-answer check, the floorplan check with the spare-cell table and the period check, with sign-off's lock, design, bench, coverage and mutants checks beside them (the targets of .ci/run passed in a clean clone of commit 5ebc4ec in 25 minutes on 4 threads, beside release run r32; CI on the replaced machine of run r28 took 615 s for commit 09ff14d) |
| `make signoff SIGNOFF_ARGS=--record` | the base to GDS and its views, the ECO and its views, then the sign-off command on both databases and the project's checks of both side by side, and the ECO's DRC with two more seeds (about 2 hours in run r32, on 8 threads and three sign-off jobs for each database) |
| `make views`, `make eco-views` | GDS, LEF, Liberty, netlist, SPEF and SDC of the base, and of the ECO (the hand-off) |
| `make eco-source`, `make eco-synth`, `make eco-route`, `make eco-gds` | the ECO by step: the patched copy of the RTL, its synthesis, the metal-only change on the base's routed database, the GDS |
| `make eco-checks`, `make eco-record` | the project's checks on the patched RTL and the ECO database, and the record of spares used, nets rerouted, shapes by layer and DRC windows |
| `make check-gram-abort-eco` | the Gram abort check and the stray-answer bench on the patched RTL, with the store as it is and with a planted store two cycles late |
| `make equivalence`, `make equivalence-final` | the placed and the final netlist against the RTL |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make vt` | the flow by stage |
| `make check-targets` | the project's target checks: period and port budgets, SLVT and gating shares, factor recurrence, utilization, port skew, power of both bins |
| `make check-period` | the functional SDC's period, port budgets, uncertainty and derates, and the base bin's SDC against it |
| `make check-power-fast`, `make check-power-base` | idle, full-load and one-report-per-slot power of the fast bin (833 ps) and of the base bin (941 ps) |
| `make check-lanes` | the workload's report time at 3 to 6 lanes |
| `make check-views`, `make check-release-views` | the LEF and Liberty models against the routed block, and the LEF, port arcs, clock arrivals and the modem's margins against release 1.3's views |
| `make check-root-gate`, `make check-sram-gates`, `make check-idle-wake`, `make check-report-gate`, `make check-report-link` | the root gate over the workload, the SRAM gates and their look-ahead enables over every bench run, the idle bench, the report controller's gate, and the report link under backpressure |
| `make check-survivors` | the generated survivor cases against their generator, and each case on the RTL against the model's report |
| `make check-gram-abort` | the Gram abort checker over the locked bench's aborting runs and two unit-bench aborts, which must cut at least one read off |
| `make period-study` | a stage's database timed against the functional SDC by unit, check kind and register bank |
| `make sram-clock-report`, `make power-breakdown` | each SRAM macro's clock and enable figures, and the idle power by class, threshold and unit (`POWER_BIN=base` for the base bin) |
| `make picture`, `make picture-routed`, `make eco-picture` | layout pictures, the last with the spare clusters highlighted |

The test command is `make ci`. CI runs it as `make -k ci` through `.ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; csi_engine.sv is the top |
| tb/ | the top-level testbench, the four-state reset check, the scan shift bench and the simulation models of the clock gates and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py), the survivor cases and their bench (tests/survivors), unit benches, the idle bench, checkers bound into the bench, planted faults, the floorplan check, the stray-answer bench and its checker, the register map of the ECO's equivalence, and release 1.1's to 1.3's views as fixtures |
| constraints/ | SDC of the functional and scan shift modes; the functional SDC sets the fast bin's period, and make writes the base bin's from it |
| flow/ | the layout stages, from floorplan to the routed database, the spare cells, the threshold swap, the metal-only ECO and the views, and the pin file |
| eco/ | the ECO's RTL change, a patch that make applies to a copy of rtl/ |
| scripts/ | the target checks, the power breakdown, the view comparisons, the ECO's change record and the pin file's generator |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configurations of the base and the ECO, the locked limits, the pending list and report excerpts |
| doc/ | the specification (plan.rst), the interface specification, the design review record, the integration notes and the release notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
