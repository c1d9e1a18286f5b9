include = "signoff/csi_engine.limits.toml"
design = "eco/design.json"

[files]
synth = "build/csi_engine_eco/synth.v"
def = "build/csi_engine_eco/9_eco.def"
gds = "build/csi_engine_eco/9_eco.gds"

# RELEASE 1.0 AS THE START
# The ECO adds a clock gate in front of each SRAM macro's clock pin, on the leaf buffer copy that
# clocked the macro in 1.0, and the cells of the gates' enables. Every other cell keeps its place,
# and the tree keeps its cells and every other sink.
[frozen]
start = "build/csi_engine/8_vt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_factor_store.u_macro_gate_*", "u_gram_store.u_macro_gate_*", "u_metric_store.u_macro_gate_*",
          "u_factor_store.g_wide.u_macro_*", "u_gram_store.g_wide.u_macro_*", "u_metric_store.g_narrow.u_macro_*"]
reason = "u_*_store.u_macro_gate_*: the six SRAM clock gates that the ECO adds, each between a leaf buffer copy clkbuf_sram_0 to 5 and its macro's clock pin; u_*_store.g_*.u_macro_*: the six SRAM macros, which stay in place and whose clock pins move from the leaf buffer copies to the gates"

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
# The bind that checks the macro clocks reaches inside the design, which the design's own bench may
# not, so both checkers run as extra benches, inside the coverage and mutants checks.
[[extra_bench]]
top = "csi_engine_tb"
files = ["build/csi_engine_eco/source/tb/csi_engine_tb_pkg.sv", "build/csi_engine_eco/source/tb/csi_engine_tb.sv",
         "build/csi_engine_eco/source/tb/sram_clock_check.sv"]
plusargs = ["+test=workload", "+test=core_reset"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "csi_engine_tb"
files = ["build/csi_engine_eco/source/tb/csi_engine_tb_pkg.sv", "build/csi_engine_eco/source/tb/csi_engine_tb.sv",
         "tests/checkers/report_gate_check.sv"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# FAULTS
# The patched copy without the gates is the release 1.0 RTL with the checker, on which every run of
# the bench must fail the macro clock check.
[[fault]]
name = "sram_gates_removed"
patch = "tests/faults/sram_gates_removed.patch"
command = "make check-sram-clocks"
says = "SRAM_CLOCK FAIL"

# TARGETS OF THE ECO
# The SRAMs' clocks stop over the idle window, which alone takes 5.3 mW off the window's average.
[[goal]]
figure = "power_mw"
max = 37.5
