source [file join [file dirname [info script]] .. flow settings.tcl]
set ::env(MODEL_CORNER) ss
source [file join [file dirname [info script]] .. flow corners.tcl]

set stage $::env(STUDY_STAGE)
set output $::env(STUDY_OUT)
file mkdir $output

read_db $stage.odb
read_spef $stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $stage.spef

# Properties read in the libraries' unit, ps, and the timer's own figures in seconds.
set period [get_property [get_clocks core_clk] period]
puts [format "study: %s at core_clk %.0f ps, SS" $stage $period]

# ENDPOINT CLASSES
# A unit is the first level of a register's hierarchical name. Logic cells carry no hierarchy, so
# only registers, gates, macros and ports are named.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} {
        if {[regexp {^u_[a-z_0-9]+[./](u_[a-z_0-9]+(\[[0-9]+\])?)[./]} $name -> inner]} {
            return $unit.$inner
        }
        return $unit
    }
    return top
}

proc check_kind {path_end pin} {
    if {[get_property $pin is_port]} {
        return output
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        return gating
    }
    if {[string match fakeram* $master]} {
        return sram
    }
    return register
}

proc start_kind {pin} {
    if {[get_property $pin is_port]} {
        return input
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
        return sram
    }
    return register
}

# Cell and wire delay along a path, and the cells of the path by threshold.
proc path_split {path_end} {
    set cell 0.0
    set wire 0.0
    set counts {L 0 SL 0 R 0}
    set previous ""
    set logic 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell [expr {$cell + $step}]
                incr logic
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> threshold]} {
                    dict incr counts $threshold
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    return [list $cell $wire $logic $counts]
}

# FAILING ENDPOINTS
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
set by_unit {}
set by_kind {}
set histogram {}
set worst {}
foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set kind "[start_kind $start]-[check_kind $path_end $pin]"
    set end_name [get_full_name $pin]
    set unit [unit_of $end_name]
    dict incr by_unit $unit
    dict incr by_kind $kind
    set bin [expr {int(floor($slack / 10.0)) * 10}]
    dict incr histogram $bin
    set key "$kind $unit"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $path_end [get_full_name $start] $end_name]
    }
}

set report [open $output/summary.txt w]
puts $report [format "stage %s, core_clk %.0f ps, SS with 5%% OCV" [file tail $stage] $period]
puts $report [format "setup WNS %.1f ps, TNS %.1f ns, %d failing endpoints" \
                  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
                  [llength $path_ends]]
puts $report "\nfailing endpoints by start and check kind"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
    puts $report [format "  %-22s %6d" $kind $count]
}
puts $report "\nfailing endpoints by unit of the endpoint"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts $report [format "  %-40s %6d" $unit $count]
}
puts $report "\nslack histogram of failing endpoints, 10 ps bins"
foreach bin [lsort -integer [dict keys $histogram]] {
    puts $report [format "  %5d to %5d ps %6d" $bin [expr {$bin + 10}] [dict get $histogram $bin]]
}

# WORST PATH OF EACH KIND AND UNIT
puts $report "\nworst path of each kind and unit: slack, cell and wire delay, logic depth, cells by threshold"
set rows {}
dict for {key entry} $worst {
    lassign $entry slack path_end start end
    lassign [path_split $path_end] cell wire logic counts
    lappend rows [list $slack $key $cell $wire $logic $counts $start $end]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack key cell wire logic counts start end
    puts $report [format "  %7.1f  %-44s cell %5.0f  wire %4.0f  depth %2d  SL %d L %d R %d" $slack $key \
                      $cell $wire $logic \
                      [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
    puts $report "           from $start"
    puts $report "           to   $end"
}
close $report

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} > $output/worst_paths.txt
puts "study: [llength $path_ends] failing endpoints, written to $output"
