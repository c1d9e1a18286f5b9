# csi_engine

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI 5G handset modem. It takes interference residuals and channel estimates for up to 256 resource groups from the channel estimator, Cholesky-factors and whitens them, evaluates 32 rank and precoder hypotheses with an MMSE-IRC receiver model, and sends one CSI report (rank, precoder, wideband CQI and 16 subband CQIs) to the CSI encoder. It is a flat ASAP7 block with six single-port SRAMs, clocked by core_clk at 1.0625 GHz (941 ps) and by cfg_clk at 250 MHz for its register port.

![routed csi_engine, run r10](doc/images/csi_engine_routed.png)

## Targets and results

Figures come from the runs named in runs/runs.csv and described in runs/. The layout figures are from runs r08 to r10 (runs/r08_vt_swap.rst and runs/r09_r10_final_checks.rst): r09 is the flow from a clean checkout of commit 98f3e86 to GDS and views (11 minutes on 8 threads), and r10 the same with the power grid of commit bf37474.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS with 5% OCV | 941 ps | +21.4 ps slack (sign-off, both modes) | r08, sign-off slack, clocks, electrical, placement, routing |
| hold, FF and SS | 8 ps uncertainty | +13.3 ps at FF | r08 |
| report time, 256 groups and 32 hypotheses | 160,000 / MAC_LANES cycles | 47,373 at 3 lanes (53,333); 33,023 at 4; 26,244 at 6 | sign-off bench, r04 |
| size | about 52,000 cells planned (sign-off bar 156,000) | 99,664 cells, 14,737 registers at 3 lanes | r09 |
| starting utilization, outline | 54% over the whole core, 1.2:1 | 54.02%, die 222.372 x 185.220 um | r09, check-utilization |
| factor recurrence | 7 cycles | 7 cycles in factor_unit, 5 to 7 in the engines | check-recurrence |
| SLVT share | at most 35% of cells | 7.1% | r09, check-vt |
| gated flops | at least 92% | 99.1% | r09, check-gating |
| idle power, SS | at most 15% of full load | 16.4% (2.70 of 16.50 mW); 8.3% at TT | r09, check-power |
| one report per 125 us slot, SS | at most 50% of full load | 46.2%; 41.0% at TT | r09, check-power |
| static IR drop, SS | at most 3% per rail | 2.14% (13.5 mV) | r10, sign-off power and ir |
| DRC | no class beyond a stock block's | no marker (3 of 3 items) | r10, sign-off drc |
| sign-off | SIGNOFF PASS | not signed off: see Status | r07 to r10 |

Power, the static drop and the timing of paths through the SRAMs rest on the SRAMs' typical-only views and on the requirements' estimated SRAM power, so those figures are estimates.

## Status

The block is not signed off. The RTL is frozen at commit 3d9fe7b (see the specification, "RTL freeze").

Closed:
- The specification, the interface specification, the integration notes and the design review record (doc/).
- The bit-exact reference model with its generators and tests, and the test cases (model/, tests/cases).
- The whole RTL at full size with MAC_LANES = 3, and the self-checking testbench, whose ten runs pass. Sign-off's coverage (99.4% of lines, 98.3% of branches) and mutants checks pass, and every surviving mutant is traced in runs/r05.
- The flow from synthesis to GDS, the Vt swap and the hand-off views, on the planned floorplan, as scripted stages. Sign-off's timing passes in both modes at SS, TT and FF.
- The project's own checks: scan shift through all 16 chains, the four-state reset check on the RTL and the netlists, equivalence of the placed netlist with the RTL, SLVT share, gated flops, factor recurrence, starting utilization and port-register skew.

Open (the first and last items stand in signoff/pending with their figures):
- Idle power at SS is 16.4% of full load against the limit of 15% (design review R10). Leakage is 1.59 mW of the 2.70 mW at idle after the RVT swap, and the clock network most of the rest.
- The block is about twice the planned size (design review R19), and four accuracy limits of the arithmetic are listed (R17, R18, R21, R23).
- runs/signoff.csv holds the figures of the full run r07 and is to be recorded again by the next full run.

The last full sign-off run (r07, commit ba10b70) failed six checks, each fixed since. The database of the current commit has not had a full run: its checks were run in parts (runs r08 to r10), as runs/runs.csv lists.

## Building

The tools named in tools/README.rst must be installed: synthesis, place and route, the simulator and the equivalence checker, with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Sign-off is the installed `signoff` command, configured in signoff/csi_engine.toml. Every result is rebuilt from this checkout; build/ holds the outputs and is never committed.

| command | result |
|---|---|
| `make ci` | the checks that CI runs: model tests, unit benches, the four-state reset check, sign-off's lock, design and bench checks, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with power grid, scan insertion and placement |
| `make picture` | the placed layout picture |

The test command is `make ci` (CI runs it through `.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; csi_engine.sv is the top |
| tb/ | the top-level testbench, the four-state reset check and the simulation models of the clock gate and SRAMs |
| model/ | the bit-exact reference model, its tests, and the generators of the RTL tables and the test cases |
| tests/ | test cases (tests/cases, generated by model/make_cases.py), unit benches and the floorplan check |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | the layout stages, from floorplan to the routed database |
| tools/ | the tool commands, the synthesis scripts and the tool versions |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the specification (plan.rst), the interface specification, the design review record and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
