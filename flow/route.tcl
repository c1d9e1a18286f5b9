source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set reports $::env(REPORTS_DIR)
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_2_antennas.txt]
puts "detailed route: $violations router violations, $antennas antenna violations"

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
