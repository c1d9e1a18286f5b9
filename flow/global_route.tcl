source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/5_1_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_stage 5_1_routed
global_route -start_incremental
repair_design
set_input_delay {*}$core_outside -min [expr {$hold_margin - $ready_hold_margin}] [get_ports rpt_ready]
repair_timing -setup_margin 0 -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt

# OVERFLOW
# The router stops on an edge that holds more wires than tracks (GRT-0116), but accepts edges over
# the derated capacity while they still have free tracks. Those are listed in the congestion file.
set text ""
if {[file exists $reports/5_1_congestion.rpt]} {
    set file [open $reports/5_1_congestion.rpt]
    set text [read $file]
    close $file
}
puts "global route: [regexp -all {violation type} $text] gcell edges over the derated capacity"

# ANTENNAS
# The technology LEF states no antenna rules, so the count is expected to be zero.
set antennas [check_antennas -report_file $reports/5_1_antennas.txt]
puts "global route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas -jumper_only
    global_route -start_incremental
    global_route -end_incremental
}

estimate_parasitics -global_routing
report_stage 5_1_grt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
