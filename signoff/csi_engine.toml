include = "signoff/csi_engine.limits.toml"
design = "design.json"
# Every tool time-out six times over, since the rtl check runs for up to 80 minutes on this block.
# Its failure on release 1.6's database does not follow the time-outs or the load: it fails there
# in release runs r38 and r39 and alone in r40, and passes alone on another layout of the same RTL
# (r42).
patience = 6

[files]
synth = "build/csi_engine/synth.v"
def = "build/csi_engine/8_vt.def"
gds = "build/csi_engine/8_vt.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the 16 chains stitched after the floorplan; the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a two-stage synchronizer"

# POWER
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "idle_end_ns"

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_level", "u_register_port.request_level", "u_reset_core.reset"]
reason = "the four-phase handshake's request and acknowledge levels and the core's reset state, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "the request's address, write flag and data are held while the request level is high and are taken only once its synchronizer has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_rdata", "u_register_file.response_error"]
reason = "the response's read data and error are held while the acknowledge level is high and are taken only once its synchronizer has seen it"

# EXTRA BENCHES
# The workload with a checker bound into the report controller: its unit clock gate must stay shut
# from the last report through the idle window (mutant 107 of runs/r05, unit_active stuck at 1,
# survived the ten runs).
[[extra_bench]]
top = "csi_engine_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tb/csi_engine_tb.sv", "tests/checkers/report_gate_check.sv"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# The workload with the root gate checker bound into every clock-gate cell: the root gate must stay
# shut through the idle window, and open in every cycle of the core reset. It catches the root
# enable stuck at 1, which no port shows.
[[extra_bench]]
top = "csi_engine_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tb/csi_engine_tb.sv", "tests/checkers/root_gate_check.sv"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# The workload and the core reset run with both SRAM gate checkers bound into every clock-gate cell
# and every macro: a macro clock edge needs ce_in high, or the core reset or scan_en holding its gate
# open, and none may fall in the workload's idle window; and each gate's registered enable must equal
# its macro's ce_in in every cycle outside the core reset and scan_en.
[[extra_bench]]
top = "csi_engine_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tb/csi_engine_tb.sv", "tests/checkers/sram_gate_check.sv",
         "tests/checkers/sram_lookahead_check.sv"]
plusargs = ["+test=workload", "+test=core_reset"]
timescale = "1ns/1ps"

# The idle bench of the root clock gate: register accesses, inputs, core resets and scan_en while the
# core is idle, with a monitor bound into the clock-gate cell that counts the root gate's edges.
[[extra_bench]]
top = "idle_wake_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tests/idle/root_gate_monitor.sv", "tests/idle/idle_wake_tb.sv"]
plusargs = ["+test=idle_access", "+test=second_input", "+test=reset_wake", "+test=first_access"]
timescale = "1ns/1ps"

# Generated cases whose second factor column is scaled from a numerator below -16 over a pivot near
# 16, in the real and in the imaginary part. C00 rounds down to 1 LSB and C10 and C20 round up to 1,
# so the numerator falls below -16, as it does in no locked case. The value that it saturates to
# reaches the report only here (survivor 18 of run r23, lane 2's constant -32768).
[[extra_bench]]
top = "survivor_cases_tb"
files = ["tests/survivors/survivor_cases_tb.sv"]
plusargs = ["+case=second_column"]
timescale = "1ns/1ps"

# The stray-answer bench: an abort, report_begin or reset cuts a Gram read off, and the report that
# follows must load the same words in the same cycles as a report from idle. The runs with the store
# answering two cycles late need a planted store, so make check-gram-stray runs those on the
# project's simulator.
[[extra_bench]]
top = "gram_stray_tb"
files = ["tests/units/gram_stray_tb.sv", "tests/checkers/gram_stray_check.sv"]
plusargs = ["+scenario=abort_begin", "+scenario=abort_begin +delay=1", "+scenario=begin_cut +cut=1",
            "+scenario=begin_cut +delay=1 +abort_too=1", "+scenario=double", "+scenario=abort_idle",
            "+scenario=reset_cut", "+scenario=reset_cut +delay=1", "+scenario=reset_owed",
            "+scenario=reset_owed +delay=1"]
timescale = "1ns/1ps"

# Inputs ended by est_last on the 4th beat of channel group g, for every g below N - 1 and N = 2 to 4,
# each followed by a valid input of one to three groups. Every report beat is compared with the
# model's, and STATUS and ERROR_COUNT are read after each error report: one case at a time, then every
# input back to back, then back to back under rpt_ready backpressure.
[[extra_bench]]
top = "early_last_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tests/stream/early_last_tb.sv"]
plusargs = ["+test=paced", "+test=stream", "+test=backpressure"]
timescale = "1ns/1ps"

# Cfg resets of two cycles that withdraw a read of ID just before its acknowledge, swept over its
# phase, with a read or a write of SCRATCH raised just after cfg_rst_n rises or while it is still
# low, which must end with its own response. both_resets pulls core_rst_n low shortly before the cfg
# reset, so that the port sees the core's reset while the withdrawn request is in REQUEST or CONFIRM.
[[extra_bench]]
top = "short_cfg_reset_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tests/cfg_reset/short_cfg_reset_tb.sv"]
plusargs = ["+scenario=read", "+scenario=write", "+scenario=early_request", "+scenario=both_resets"]
timescale = "1ns/1ps"

# A read of ID withdrawn at a cfg reset of two cycles whose fall is swept over the cycle before its
# acknowledge, with a read or a write of SCRATCH raised in the first cycle after the edge that samples
# the withdrawal, with the core running and with the core held in its reset.
[[extra_bench]]
top = "late_withdraw_tb"
files = ["tb/csi_engine_tb_pkg.sv", "tests/cfg_reset/late_withdraw_tb.sv"]
plusargs = ["+scenario=read", "+scenario=write", "+scenario=core_reset_read", "+scenario=core_reset_write"]
timescale = "1ns/1ps"

# FAULTS
# Mutant 107, the root enable stuck at 1 and the SRAM gates held open, planted by hand. Sign-off runs
# the extra benches above only inside its coverage and mutants checks, where a failing run is an error
# of the check and not a failing item, so each fault is judged by the same checker on the project's
# simulator.
[[fault]]
name = "report_gate_stuck_open"
patch = "tests/faults/report_gate_stuck_open.patch"
command = "make check-report-gate"
says = "REPORT_GATE FAIL"

[[fault]]
name = "root_enable_stuck"
patch = "tests/faults/root_enable_stuck.patch"
command = "make check-root-gate"
says = "ROOT_GATE FAIL"

[[fault]]
name = "sram_gate_open"
patch = "tests/faults/sram_gate_open.patch"
command = "make check-sram-gates"
says = "SRAM_CLOCK FAIL"

# The SRAM gates' registered enables loaded a cycle late, from the ending cycle's macro enable.
[[fault]]
name = "sram_lookahead_late"
patch = "tests/faults/sram_lookahead_late.patch"
command = "make check-sram-gates"
says = "SRAM_LOOKAHEAD FAIL"

# The start-up fix of the root gate taken out. The design's own runs still pass, since awake is set by
# the reset and gives the first edge out of it, so the fault is judged by the idle bench, which counts
# the gated edges after every core reset.
[[fault]]
name = "root_wake_no_startup"
patch = "tests/faults/root_wake_no_startup.patch"
command = "make check-idle-wake"
says = "IDLE_WAKE FAIL"

# rpt_ready of the previous cycle as the hold-or-advance select of the report link. The workload, with
# rpt_ready held high, still passes. The backpressure run, whose rpt_ready rises for one to three
# cycles between long stalls, sees beats taken twice and beats lost.
[[fault]]
name = "registered_rpt_ready"
patch = "tests/faults/registered_rpt_ready.patch"
command = "make check-report-link"
says = "REPORT_LINK FAIL"

# Lane 2's saturated numerator of the second factor column at -24576, as mutant 18 of run r23 sets
# it. The locked cases never saturate that numerator, so the survivor case alone shows it.
[[fault]]
name = "second_column_saturation"
patch = "tests/faults/second_column_saturation.patch"
command = "make check-survivors"
says = "SURVIVOR FAIL"

# The count of Gram answers owed left out of use, and three faults of the count. Sign-off has no
# store that answers late, so make check-gram-stray judges each on the project's simulator, with the
# stray-answer bench also on a copy of the RTL whose Gram store answers two cycles late.
[[fault]]
name = "gram_answers_left_out"
patch = "tests/faults/gram_answers_left_out.patch"
command = "make check-gram-stray"
says = "GRAM_STRAY_RUNS FAIL"

[[fault]]
name = "gram_count_gated"
patch = "tests/faults/gram_count_gated.patch"
command = "make check-gram-stray"
says = "GRAM_STRAY_RUNS FAIL"

[[fault]]
name = "gram_reset_kept"
patch = "tests/faults/gram_reset_kept.patch"
command = "make check-gram-stray"
says = "GRAM_STRAY_RUNS FAIL"

[[fault]]
name = "gram_reset_counted"
patch = "tests/faults/gram_reset_counted.patch"
command = "make check-gram-stray"
says = "GRAM_STRAY_RUNS FAIL"

# The code-3 term of the order check without est_last on the 4th beat of a channel group before N - 1.
# The input ends as if complete and the engine stops with est_ready low, which no locked case reaches.
[[fault]]
name = "early_last_unflagged"
patch = "tests/faults/early_last_unflagged.patch"
command = "make check-early-last"
says = "EARLY_LAST FAIL"

# The register port without the withdrawn request: an access withdrawn at a cfg reset of two cycles
# goes on to RESPOND and raises cfg_ack with its own response, which the next request takes.
[[fault]]
name = "withdrawn_ack_passed"
patch = "tests/faults/withdrawn_ack_passed.patch"
command = "make check-short-cfg-reset"
says = "CFG_RESET FAIL"

# REQUEST without its withdrawn branch: once the port sees the core's reset there, a withdrawn access
# is acknowledged with cfg_error, which only both_resets reaches.
[[fault]]
name = "withdrawn_request_acked"
patch = "tests/faults/withdrawn_request_acked.patch"
command = "make check-short-cfg-reset"
says = "CFG_RESET FAIL"

# The withdrawn term read from request_pin alone, as in release 1.5: the edge that first samples the
# withdrawal still raises cfg_ack, and the next request takes it.
[[fault]]
name = "withdrawal_sampled_late"
patch = "tests/faults/withdrawal_sampled_late.patch"
command = "make check-late-withdraw"
says = "LATE_WITHDRAW FAIL"

# IDLE's refusal during the core reset on request_pin alone, which only the runs with the core held in
# its reset reach.
[[fault]]
name = "idle_refusal_unsampled"
patch = "tests/faults/idle_refusal_unsampled.patch"
command = "make check-late-withdraw"
says = "LATE_WITHDRAW FAIL"
