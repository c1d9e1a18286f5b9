source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/3_1_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The scan stage's placement is the start, so the chains keep the order they were stitched in.
global_placement -timing_driven -incremental -density $place_density

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
source [file join [file dirname [info script]] spare_clocks.tcl]

# TIMING
# SS corner with scan flops, clock gates, derates and uncertainty, before the clock tree.
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/3_2_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_2_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_place_electrical.txt
report_design_area > $reports/3_2_place_area.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_design_area

write_db $::env(RESULTS_DIR)/3_2_place.odb
write_def $::env(RESULTS_DIR)/3_2_place.def
