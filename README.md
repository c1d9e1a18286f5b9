# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs and three MAC lanes, and a register port on cfg_clk at 250 MHz. The modem carries two instances.

Release 1.6 is the current release. It is one new layout of release 1.5's RTL with one mend in the register port: a request that the requester withdraws in the cycle before its acknowledge was due no longer raises cfg_ack, where the next request took the withdrawn access's response. The layout keeps release 1.3's outline, pins and LEF and carries 57 clusters of 18 spare cells for later metal-only changes. It serves the two speed bins of release 1.3, the fast bin at 1.2 GHz (833 ps) and the base bin at the requirements' 1.0625 GHz (941 ps).

![routed database of release 1.6, spare clusters highlighted and wires above M3 hidden](doc/images/csi_engine_routed.png)

## Targets and results

Every figure below comes from release run r39, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 67b288a beside the locked files (runs/r37_r39_release_1_6.rst, excerpts in signoff/excerpts/r39_release_run.txt). The figures of releases 1.0 to 1.5 are in doc/release_notes.rst.

| target (specification) | limit | fast bin, 833 ps | base bin, 941 ps | checked by |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 28 ps uncertainty; core_clk 833 ps in the fast bin, 941 ps in the base bin; cfg_clk 4.0 ns, 120 ps | +22.4 ps functional (release 1.5: +21.5 ps), +743.0 ps scan shift | met: the same paths with 108 ps more | sign-off slack at 833 ps |
| hold at FF and SS | 8 ps uncertainty | +13.7 ps at FF, +31.2 ps at SS | the same | sign-off slack |
| port budgets | est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns as absolute delays, shift 3 ns | met in both modes | met, the same absolute budgets | sign-off slack, constrained; check-period |
| skew at port registers | 5% of the period or 30 ps: 41.7 ps at 833 ps | sign-off 11.1 ps; after the tree (estimated wires) est\_ 32.1 ps, rpt\_ 10.6 ps, scan 17.9 ps | within 47 ps | sign-off clocks, check-port-skew |
| report time, 256 groups, 32 hypotheses | 160,000 / MAC_LANES cycles; 49,000 at 3 lanes | 47,373 cycles at 3 lanes (39.5 us); 33,023, 28,890 and 26,244 at 4, 5 and 6 lanes | 47,373 cycles (44.6 us) | sign-off bench and goals, check-lanes |
| size | 200,000 cells (locked) | 102,926 cells from synthesis; 123,537 placed, 1,026 of them spares | the same database | sign-off size |
| outline | 1.2:1 at 54% starting utilization, frozen at 41,188 um2 | 222.372 x 185.220 um, 54.98% starting utilization | the same | check-utilization, floorplan check |
| keep-out | south-east square, a quarter of the east edge, no cells, no M1 to M4 | 46.32 um, no cell, no spare cluster, blocked on M1 to M4 | the same | floorplan check, check-abstract |
| pins and layers | est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9 | release 1.3's pins; the LEF equals release 1.3's byte for byte | the same | floorplan check, check-release-views |
| static IR drop | 3% per rail | 1.07% (6.8 mV) on VDD and 1.07% on VSS at SS | lower, at less power | sign-off ir |
| SLVT share | 35% of cells | 8.17% | the same | check-vt |
| gated flops | 92% | 99.18% (15,162 of 15,288, spare flops included) | the same | check-gating |
| idle power, standard cells | 15% of full load; the base bin at most 13.5% | 2.048 mW, 10.2% of full load at SS (2.0% at TT) | **2.035 mW, 11.3%** of full load at SS, 2.1% at TT | check-power-fast, check-power-base |
| full-load power, standard cells | the base bin at most 10% above 1.2's 16.872 mW (18.559 mW) | 20.110 mW at SS | **17.966 mW** at SS (6.5% above 1.2; release 1.5: 17.824 mW) | check-power-fast, check-power-base |
| one report per 125 us slot | 50% of full load | 38.5% at SS, 32.9% at TT | 42.9% at SS, 37.0% at TT | check-power-fast, check-power-base |
| SRAMs at idle | their Liberty power no more than their leakage | 0.773 mW, all leakage | 0.773 mW, all leakage | check-power |
| factor recurrence | 7 cycles | 7 cycles | 7 cycles | check-recurrence |
| DRC and LVS | no class of error beyond a stock block's | no marker in a judged rule, the deck on 88 of 437 windows; LVS passes with the GDS's metal traced to the cells' pins | the same GDS | sign-off drc, lvs |
| scan | full scan, shift at 100 MHz | 16 chains, 15,288 flops with the 114 spare flops, every chain flushed on the final netlist | the same | scan-check, sign-off slack |
| port arcs against 1.3 | arcs moved by more than 2 ps listed; mean register arrival within 5 ps of 1.3's (282.1 ps at SS, 172.1 ps at FF) | 1,918 arcs moved by more than 2 ps (1,030 at SS, 888 at FF), listed by make; **core_clk's mean register arrival 288.8 ps at SS (+6.7 ps), missed**, and 176.4 ps at FF (+4.3 ps); cfg_clk's +1.1 and +0.0 ps | the same arcs | check-release-views |
| modem's margins | at the clocking that the integration notes state | every margin positive at 833 ps: the least are rpt_ready's hold, 35.3 ps at FF, and the rpt\_ outputs' setup, 73.2 ps at SS; rpt_ready's setup 100.5 ps at SS (release 1.5: 84.5 ps) | every margin positive | check-release-views (scripts/modem_margins.py) |
| views | LEF and Liberty within 2 ps of the block | LEF matches; every port arc of both models within 2 ps of the block | the base bin's SDC is the fast bin's with the period at 941 ps | check-views, check-period |
| equivalence | the netlist equals the RTL | the placed and final netlists equal the RTL by the equivalence checker; sign-off's equiv passes, and its rtl check fails (tool row csi_engine:rtl, see Status) | the same netlists | equivalence, equivalence-final, sign-off equiv and rtl |
| coverage and mutants | sign-off's bounds | lines 99.3%, branches 98.6% (98.2% by the locked bench alone); mutants 96.7% of all (29 of 30) and 100% of control (20 of 20), 83.3% and 90.0% by the locked bench alone | the same | sign-off coverage, mutants |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL on rtl alone**, 28 checks passing; rtl stands as the tool row csi_engine:rtl, with the equivalence checker's proof of the final netlist in its place | the same database | r39 |

Power, the static drop, the timing of paths through the SRAMs and the SRAM clock arrivals rest on the SRAMs' typical-only views, and the drop also on the requirements' estimated SRAM power, so those figures are estimates.

## Status

Not signed off: sign-off's rtl check fails, and one aim of the plan is missed (both under Open). Release run r39 on commit 67b288a reads SIGNOFF FAIL with 28 checks passing and rtl failing, which stands as the tool row csi_engine:rtl in signoff/pending. Every project check but check-release-views passed: scan shift and the four-state reset check on the netlists, equivalence of the placed and final netlists, the target checks with both power bins, the lane-count runs, the model and view comparisons, the report link, the survivor case, the Gram abort and stray-answer checks, the early est_last, short cfg reset and late withdrawal benches, the gate checks, the idle bench and the floorplan check. check-release-views fails on core_clk's mean register arrival against release 1.3 at SS, so `make signoff` exits 1. The run records runs/r37_r39_release_1_6.rst and runs/r40_r42_rtl_check.rst give the runs of 1.6.

Release 1.5 (commit 007be25, run r36) and release 1.3 (commit c5547f6, run r27) stay buildable and signed off from their commits, and release 1.4 was not released.

Closed:
- The register port's acknowledge of a request withdrawn in the cycle before its acknowledge (design review R9): the port reads cfg_req as sampled at the edge as well as its registered copy, in REQUEST's and CONFIRM's withdrawn term and in IDLE's refusal during the core reset, so no branch raises cfg_ack at an edge that samples cfg_req low. The late withdrawal bench sweeps a two-cycle cfg reset's fall over the cycle before the acknowledge of a read of ID, with a read or a write of SCRATCH raised just after the edge that samples the withdrawal, with the core running and with the core in its reset, in make check-late-withdraw and as an extra bench of sign-off. It fails in every phase on release 1.5's port, and the faults withdrawal_sampled_late and idle_refusal_unsampled each fail two of its four scenarios.
- The mean clock arrival in the integration notes: they give that of the database they describe.
- The free core_clk spare clusters are chosen again at the end of placement, nearest the wake logic's final cells, so the floorplan check holds 50 of 50 after the timing-driven placement.
- From release 1.5: the order check of an est_last on the 4th beat of a channel group before N-1, the withdrawn request at a short cfg reset, the Gram answer count in the RTL (design review K1), the specification's and interface specification's statements of the stream's and register port's rules, and the spare cells (design review K3).
- Closure at both bins: setup, hold, port budgets, power at both bins, SLVT, gating, IR, DRC and LVS as the table gives.

Open:
- core_clk's mean register arrival is +6.7 ps at SS against release 1.3's, where the plan holds it within 5 ps, and +4.3 ps at FF. The tree builder gave this placement 13 levels, as in release 1.5. check-release-views fails on it, so make signoff exits 1, and it stands as the project row port_arrival_aim in signoff/pending. Every margin of the modem stays positive at the clocking of release 1.2's hand-off, the least being rpt_ready's hold (35.3 ps at FF) and the rpt\_ outputs' setup (73.2 ps at SS).
- Sign-off's rtl check on this database (tool row csi_engine:rtl): its first reading of the RTL writes 4 counterexamples that the check neither reports nor maps, and its second reading names each register of an unpacked array apart from the netlist, so 669 registers of the RTL find no partner; all 101 outputs are proved equal. It fails so alone too (run r40). On the database of commit c20ed30, from the same RTL and synthesis, whose final netlist differs only by the timing repair's gates, it passes (run r42). The equivalence checker proves the final netlist equal to the RTL (make equivalence-final), sign-off's equiv proves it equal to the synthesized netlist, and gatesim passes.
- The late withdrawal bench's limits, listed in the run record: one phase of core_clk against cfg_clk, the next request at one point of the cycle, no acknowledge at the 9th edge and no estimator traffic. With the core in its reset a withdrawn refusal and the next one look the same at the ports, and no fault takes the cfg_req term out of REQUEST alone.
- The short cfg reset bench never sees an acknowledge at the 7th edge, late synchronizer resolution or estimator traffic, and the early est_last cases cover N = 2 to 4 only. RTL assertions of mi_mapper and report_control fire from a random start state in Verilator before the reset reaches them.
- The threshold swap keeps less than 80 ps on the report formatter's registers, four SRAM look-ahead registers and one front sequencer register (33.6 ps, 133 of 135 under 80 ps, held by rpt_ready's select; look-ahead 64.8 ps on 2; sequencer 78.7 ps on 1), all under 80 ps before the swap.
- The count of Gram answers owed holds the drop for a store of up to six cycles, not for every latency.
- Release 1.4's metal-only ECO was proven on release 1.4's base alone, and its DRC windows (design review K4) were never all judged. No ECO has been made on release 1.6's database.
- Mutant survivor 23 (hypothesis_scale's rounding bit, as in release 1.3). Of the control mutants, the locked bench alone catches 18 of 20: the register port's withdrawn term falls to the short cfg reset bench and the report controller's unit enable to the report gate checker.
- From release 1.3: the rank-1 rounding constant and SRAM look-ahead terms that no locked run catches, survivors 22 and 23 argued from the RTL, the rtl check's points on random cycles, and the block's size against the planned 52,000 cells (R19), within the locked 200,000.

## Releases

Release 1.6 (this README) is the database of commit 67b288a, judged by release run r39, which failed sign-off's rtl check alone (see Status), and the same database as commit d4da969's. Its documents and records land in later commits, which change no input of the build. Release 1.5 is the database of commit 007be25 (run r36). Release 1.4 was not released: its spare-cell base and metal-only ECO were built by release runs r31 (commit 47d8ecc) and r32 (commit ae2b31b), whose ECO sign-off failed on the stray-answer bench's last line, and the work was set aside for the two defects that release 1.5 mends. The ECO's scripts (eco.mk, gram_eco_checks.mk, eco/, flow/eco_metal.tcl, scripts/eco_record.py, tests/register_names.py, signoff/csi_engine_eco.toml and the fault patches tests/faults/gram_stray_*.patch) stay in the tree outside the build and CI, and run at commit 793d5b6. Release 1.3 is the database of commit c5547f6 (run r27), release 1.2 that of commit 9d40bd0 (run r20), release 1.1 the ECO database of commit 10dd3fc (run r16) and release 1.0 the database of commit ba25878 (run r14). A clean checkout of each commit builds and signs off its release with `make signoff SIGNOFF_ARGS=--record`. doc/release_notes.rst gives each release's contents, limits, open items and figures. `make views` builds the hand-off views under build/csi_engine/: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the functional SDC of each bin and the scan shift SDC. The integration notes give each view's corner, parasitics and check, and how a metal-only ECO is made on this block.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml. Every result is rebuilt from this checkout, and build/ holds the outputs. The layout runs on 8 threads by default, the count that built the release database, since a layout repeats exactly only at the same count.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, the flow through placement, equivalence, early sign-off, the survivor cases, the Gram abort and stray-answer checks, the early est_last, short cfg reset and late withdrawal benches, the floorplan check with the spare-cell table and the period check, with sign-off's lock, design, bench, coverage and mutants checks beside them (.ci/run passed in a clean clone of commit dd093d8 in 907 s, with an empty HOME, 14 of 14 targets) |
| `make signoff SIGNOFF_ARGS=--record` | the layout to GDS and its views, then the sign-off command and the project's checks side by side (86 minutes in run r39, on 8 threads and four sign-off jobs) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC |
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
| `make check-gram-stray` | check-gram-abort's runs and ten stray-answer runs, each with the store as it is and with a planted store two cycles late |
| `make check-early-last` | the early est_last cases against their generator, and the bench on the RTL against the model's reports and the registers |
| `make check-short-cfg-reset` | the two-cycle cfg reset sweeps: a withdrawn read of ID, then a read or write of SCRATCH, also with a core reset just before |
| `make check-late-withdraw` | a read of ID withdrawn at a two-cycle cfg reset in the cycle before its acknowledge, then a read or write of SCRATCH, with the core running and in its reset |
| `make period-study` | a stage's database timed against the functional SDC by unit, check kind and register bank |
| `make sram-clock-report`, `make power-breakdown` | each SRAM macro's clock and enable figures, and the idle power by class, threshold and unit (`POWER_BIN=base` for the base bin) |
| `make picture`, `make picture-routed` | layout pictures, the routed one with the spare clusters highlighted |

The test command is `make ci`. CI runs it as `make -k ci` through `.ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; csi_engine.sv is the top |
| tb/ | the top-level testbench, the four-state reset check, the scan shift bench and the simulation models of the clock gates and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py, and tests/cases/early_last, generated by tests/stream/make_early_last_cases.py), the survivor cases and their bench (tests/survivors), the early est_last bench (tests/stream), the short cfg reset and late withdrawal benches (tests/cfg_reset), unit benches, the idle bench, checkers bound into the bench, planted faults, the floorplan check, the stray-answer bench and its checker, and release 1.1's to 1.3's views as fixtures |
| constraints/ | SDC of the functional and scan shift modes; the functional SDC sets the fast bin's period, and make writes the base bin's from it |
| flow/ | the layout stages, from floorplan to the routed database, the spare cells, the threshold swap and the views, the pin file, and release 1.4's metal-only ECO script |
| eco/ | release 1.4's ECO patch, now part of rtl/ |
| scripts/ | the target checks, the power breakdown, the view comparisons, release 1.4's ECO change record and the pin file's generator |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configuration, the locked limits, the pending list, release 1.4's ECO configuration and report excerpts |
| doc/ | the specification (plan.rst), the interface specification, the design review record, the integration notes and the release notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
