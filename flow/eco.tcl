source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage 7_1_before

set block [ord::get_db_block]

# STATE BEFORE
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc net_sizes {block} {
    set sizes {}
    foreach net [$block getNets] {
        dict set sizes [$net getName] [llength [$net getITerms]]
    }
    return $sizes
}

remove_fillers
set places [cell_places $block]
set sizes [net_sizes $block]

# REPAIR
# Unchanged cells are locked, so that detailed placement moves only new and resized ones.
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin
set touched_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place && [$inst getPlacementStatus] ne "NONE"} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched_cells $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires go from every net whose pins were added, removed, resized or moved.
set touched_nets {}
foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $sizes $name] || [dict get $sizes $name] != [llength [$net getITerms]]} {
        dict set touched_nets $name $net
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched_cells] cells and [dict size $touched_nets] nets changed"
global_route -end_incremental

# ROUTE
set reports $::env(REPORTS_DIR)
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/7_eco_antennas.txt]
puts "eco: $violations router violations, $antennas antenna violations"

# FILL
filler_placement -prefix FILLER_ $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/7_eco.v

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef $::env(RESULTS_DIR)/7_eco.spef
report_stage 7_eco
