source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/9_1_eco_place.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
lassign [split $signal_layers -] bottom_layer top_layer

# NEW CELLS
# The gates take the names of the patched netlist, and the copied cone cells the ECO's prefix.
set new_cells {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
    set edit [eval list $line]
    if {[lindex $edit 0] eq "gate"} {
        lappend new_cells [$block findInst [lindex $edit 1]]
    }
}
close $file
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

proc signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Each pin of a new cell is taken off its net and put back inside the incremental window, so that
# the global router sees the net as changed. The net loses its old wires.
proc reroute_cells {insts} {
    set nets [signal_nets $insts]
    global_route -start_incremental
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

proc route_round {label} {
    global reports bottom_layer top_layer
    detailed_route -output_drc $reports/9_2_${label}_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/9_2_${label}_antennas.txt]
    puts "eco route $label: $violations router violations, $antennas antenna violations"
}

proc extracted_timing {label} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/9_2_$label.spef
    read_spef $::env(RESULTS_DIR)/9_2_$label.spef
    report_stage 9_2_$label
}

# ROUTE
puts "eco route: [llength $new_cells] new cells on [llength [signal_nets $new_cells]] nets"
reroute_cells $new_cells
route_round first
extracted_timing first

# REPAIR
# Only a miss that the change brings is repaired, with the release's hold margin, and the nets of
# every cell that the repair adds or resizes are routed again.
set setup_worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_worst [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "eco route: setup WNS %.1f ps, hold WNS %.1f ps after the first route" $setup_worst $hold_worst]
if {$setup_worst < 0 || $hold_worst < 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin $hold_margin
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net [signal_nets $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco route: repair added or resized [llength $changed] cells"
    route_round repair
    extracted_timing repair
}

# FILL
# The release's fill goes back wherever no new or repaired cell stands. The gaps left are filled
# with each threshold's own fillers, since the threshold swap put RVT cells into the rows.
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
set file [open $::env(RESULTS_DIR)/9_1_fillers.txt]
while {[gets $file line] >= 0} {
    lassign $line name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
puts "eco fill: $restored fillers of the release restored, $dropped dropped under new or repaired cells"
set gap_fill_cells [concat $fill_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
filler_placement -prefix FILLER_ECO_ $gap_fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/9_eco.odb
write_def $::env(RESULTS_DIR)/9_eco.def
write_verilog -remove_cells $gap_fill_cells $::env(RESULTS_DIR)/9_eco.v

# EXTRACTION AND CONSTRAINTS AS READ
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/9_eco.spef
read_spef $::env(RESULTS_DIR)/9_eco.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/9_eco.spef
write_sdc $::env(RESULTS_DIR)/9_eco.sdc
report_stage 9_eco
