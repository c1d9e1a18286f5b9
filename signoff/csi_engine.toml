include = "signoff/csi_engine.limits.toml"
design = "design.json"

[files]
synth = "build/csi_engine/synth.v"
def = "build/csi_engine/6_final.def"
gds = "build/csi_engine/6_final.gds"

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
