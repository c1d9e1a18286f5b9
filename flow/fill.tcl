source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
# The DRC deck wants every row filled. Taps stay where the floorplan put them.
filler_placement -prefix FILLER_ $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/6_final.v
