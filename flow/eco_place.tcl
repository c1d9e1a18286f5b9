source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ECO SETTINGS
# The wrapper's ICGx2 cannot drive a macro clock pin within the clock slew limit.
set gate_cell ICGx8DC_ASAP7_75t_L
set new_cell_prefix eco_
set copy_slack_floor 100.0

read_db $::env(RELEASE_DB).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RELEASE_DB).spef
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# NETS BY ROLE
proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

proc driver_point {net} {
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: net [$net getName] has no driver"
    }
    lassign [$driver getAvgXY] -> x y
    return [list $x $y]
}

# The nets of a buffer or inverter tree that carry the same value as its root, with the polarity
# counted through inverter pairs, as in the reset and scan enable trees.
proc tree_copies {net {inverted 0}} {
    set copies {}
    if {!$inverted} {
        lappend copies $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master]} {
            lappend copies {*}[tree_copies [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INVx* $master]} {
            lappend copies {*}[tree_copies [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $copies
}

# A new load goes on the nearest copy whose paths keep enough setup slack to take it, so that no
# path of the release loses its margin.
proc nearest_copy {net x y} {
    global copy_slack_floor
    set ranked {}
    foreach copy [tree_copies $net] {
        lassign [driver_point $copy] copy_x copy_y
        lappend ranked [list $copy [expr {abs($copy_x - $x) + abs($copy_y - $y)}]]
    }
    foreach entry [lsort -real -index 1 $ranked] {
        set copy [lindex $entry 0]
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL"} {
            set slack [get_property [get_ports [[lindex [$copy getBTerms] 0] getName]] slack_max]
        } else {
            set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
        }
        if {$slack eq "" || $slack >= $copy_slack_floor} {
            return $copy
        }
    }
    error "eco: no copy of [$net getName] has $copy_slack_floor ps of setup slack"
}

# A macro input's hold buffers are passed back to the logic that drives them.
proc logical_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc pin_net {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the release database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
    }
    return $net
}

# READ THE EDITS
set edits {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
    lappend edits [eval list $line]
}
close $file

# Each copied cell stands at the mean of the macro clock pins of the gates that it feeds.
set cell_points {}
foreach edit $edits {
    if {[lindex $edit 0] ne "gate"} continue
    lassign $edit -> gate master macro enable
    lassign [[[$block findInst $macro] findITerm clk] getAvgXY] -> x y
    set pending [list $enable]
    while {[llength $pending] > 0} {
        set pending [lassign $pending source]
        if {[lindex $source 0] ne "cell"} continue
        dict lappend cell_points [lindex $source 1] [list $x $y]
        foreach edit_line $edits {
            if {[lindex $edit_line 0] eq "cell" && [lindex $edit_line 1] == [lindex $source 1]} {
                foreach {pin input} [lindex $edit_line 4] {
                    lappend pending $input
                }
            }
        }
    }
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# The exact net of a source, before any choice among its buffered copies.
proc source_net {source} {
    global cell_outputs
    switch [lindex $source 0] {
        port {
            set bterm [[ord::get_db_block] findBTerm [lindex $source 1]]
            return [$bterm getNet]
        }
        pin {
            return [pin_net [lindex $source 1] [lindex $source 2]]
        }
        macro_input {
            return [logical_source [pin_net [lindex $source 1] [lindex $source 2]]]
        }
        cell {
            return [dict get $cell_outputs [lindex $source 1]]
        }
    }
    error "eco: unknown source $source"
}

proc connect_source {iterm source x y} {
    set net [source_net $source]
    if {[lindex $source 0] in {port pin}} {
        set net [nearest_copy $net $x $y]
    }
    $iterm connect $net
    return $net
}

# ENABLE CONES
set cell_outputs {}
set added {}
foreach edit $edits {
    if {[lindex $edit 0] ne "cell"} continue
    lassign $edit -> index master output_pin inputs
    lassign [mean_point [dict get $cell_points $index]] x y
    set inst [odb::dbInst_create $block [$db findMaster $master] ${new_cell_prefix}enable_$index]
    set net [odb::dbNet_create $block ${new_cell_prefix}enable_net_$index]
    [$inst findITerm $output_pin] connect $net
    foreach {pin source} $inputs {
        connect_source [$inst findITerm $pin] $source $x $y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set cell_outputs $index $net
    lappend added $inst
    puts "eco: [$inst getName] ($master) added for the enable cone"
}

# GATES
# Each gate takes the macro's place on its leaf buffer copy and drives the macro's clock pin alone.
foreach edit $edits {
    if {[lindex $edit 0] ne "gate"} continue
    lassign $edit -> gate master macro enable test_enable
    set clock_iterm [[$block findInst $macro] findITerm clk]
    set clock_net [$clock_iterm getNet]
    lassign [$clock_iterm getAvgXY] -> x y

    set inst [odb::dbInst_create $block [$db findMaster $gate_cell] $gate]
    set gated [odb::dbNet_create $block [regsub {\.u_icg$} $gate {}].gated_clk]
    $gated setSigType CLOCK
    $clock_iterm disconnect
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm GCLK] connect $gated
    $clock_iterm connect $gated
    set enable_net [connect_source [$inst findITerm ENA] $enable $x $y]
    set test_net [connect_source [$inst findITerm SE] $test_enable $x $y]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    puts "eco: $gate ($gate_cell) clocks $macro from [$clock_net getName], enable [$enable_net getName],\
          test enable [$test_net getName]"
}

# PLACEMENT
# Fill comes out, with a record of it for the route stage, every cell of the release is locked, and detailed placement moves the new cells
# alone into legal sites.
set fill_file [open $::env(RESULTS_DIR)/9_1_fillers.txt w]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        puts $fill_file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
}
close $fill_file
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set units [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s placed at %.3f %.3f um" [$inst getName] [expr {double($x) / $units}] \
              [expr {double($y) / $units}]]
}

write_db $::env(RESULTS_DIR)/9_1_eco_place.odb
write_def $::env(RESULTS_DIR)/9_1_eco_place.def
