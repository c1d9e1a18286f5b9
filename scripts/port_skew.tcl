source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)

# The clocks are asynchronous, so paths between them have no common period.
suppress_message STA 1010
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef

# ONE CORNER
# SS unless SKEW_CORNER names FF. The SRAMs' typical view serves both.
set tag SS
if {[info exists ::env(SKEW_CORNER)] && $::env(SKEW_CORNER) ne ""} {
    set tag [string toupper $::env(SKEW_CORNER)]
}
foreach threshold {LVT SLVT RVT} {
    foreach name [list AO_${threshold}_${tag}_nldm_211120.lib.gz INVBUF_${threshold}_${tag}_nldm_220122.lib.gz \
                      OA_${threshold}_${tag}_nldm_211120.lib.gz SIMPLE_${threshold}_${tag}_nldm_211120.lib.gz \
                      SEQ_${threshold}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/$wide_macro.lib
read_liberty $platform/lib/NLDM/$narrow_macro.lib

read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The tree's wires are estimated from placement until a SPEF exists.
if {$::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    set wires "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# CLOCK ARRIVAL
# Midway between the early and the late arrival of the rising edge at a register's clock pin, in ps.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

# PORT REGISTERS
# The registers at the far end of the timed paths from the group's inputs or to its outputs, by clock.
proc port_registers {pattern} {
    set registers {}
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set paths {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend paths [get_property $path endpoint] [get_property $path endpoint_clock]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend paths [get_property $path startpoint] [get_property $path startpoint_clock]
        }
    }
    foreach {pin clock} $paths {
        if {[get_property $pin is_port]} continue
        set clock_pin [clock_pin [get_cells -of_objects $pin]]
        if {$clock_pin ne ""} {
            dict set registers [get_name $clock] [get_full_name $clock_pin] $clock_pin
        }
    }
    return $registers
}

# SPREAD BY PORT GROUP
# A register passes within 5% of its clock's period or 30 ps of the clock's mean arrival, whichever
# is wider, as sign-off holds ASAP7 port registers.
puts "layout $::env(SKEW_DEF), wires $wires, $tag corner"
set failed 0
set groups 0
foreach group {est rpt cfg scan} {
    set registers [port_registers ${group}_*]
    if {![dict size $registers]} {
        puts "FAIL port_skew $group: no port registers found"
        incr failed
        continue
    }
    dict for {clock_name named} $registers {
        set pins [dict values $named]
        incr groups
        set clock [get_clocks $clock_name]
        set period [get_property $clock period]
        set mean [mean_clock_arrival $clock_name]
        set limit [expr {max(0.05 * $period, 30.0)}]
        set arrivals [lmap pin $pins { arrival $pin }]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set spread [expr {max($latest - $mean, $mean - $earliest)}]
        set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set text [format "%s port_skew %s on %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps" \
                      $verdict $group $clock_name [llength $pins] $earliest $latest $group_mean]
        puts [format "%s, mean of the tree %.1f ps, spread %.1f ps (limit %.1f ps)" $text $mean $spread $limit]
    }
}
exit [expr {$failed == 0 && $groups > 0 ? 0 : 1}]
