source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(BASE_DB).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(BASE_DB).spef
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
report_stage 9_0_base

# CELLS OF THE BASE
# Every instance with its master, place and orientation, which the ECO must leave as they are.
proc cell_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                            [$inst getPlacementStatus]]
    }
    return $table
}
set cells_before [cell_table $block]

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# NETS OF THE CHANGE
# The Gram store registers its read in b_read_issued and answers from b_rvalid a cycle later. The
# answer's inverted net reaches the dispatch, the read register's D input is the grant of the
# cycle with the reset taken out, and the answer register's D gate takes the reset's nearest copy.
set rvalid_flop [find_one {u_gram_store.b_rvalid*}]
set issued_flop [find_one {u_gram_store.b_read_issued*}]
set rvalid_n [pin_net $rvalid_flop QN]
set issued [pin_net $issued_flop D]
set issued_n [pin_net $issued_flop QN]

# Hold buffers may stand between the gate and the register.
set reset NULL
set rvalid_gate [[pin_net $rvalid_flop D] getFirstOutput]
while {$rvalid_gate ne "NULL" && [string match BUFx* [[[$rvalid_gate getInst] getMaster] getName]]} {
    set rvalid_gate [[pin_net [$rvalid_gate getInst] A] getFirstOutput]
}
if {$rvalid_gate eq "NULL" || ![string match NOR2* [[[$rvalid_gate getInst] getMaster] getName]]} {
    error "eco: the D input of [$rvalid_flop getName] is not driven by a NOR2"
}
foreach pin {A B} {
    set net [pin_net [$rvalid_gate getInst] $pin]
    if {$net ne $issued_n} {
        set reset $net
    }
}
if {$reset eq "NULL"} {
    error "eco: no reset input on [[$rvalid_gate getInst] getName]"
}
puts "eco: answer [$rvalid_n getName], grant [$issued getName], reset [$reset getName]"

# SPARE CELLS
# Clusters hold spare_cNN_<kind><i> cells whose inputs sit on the cluster's tie net spare_cNN_low.
# A cell is free while every input is on that net. Flops are taken only where their clock comes
# from the root gate, as the dispatch's clock does.
proc source_gate {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

set dispatch_clock_gate [source_gate [pin_net $rvalid_flop CLK]]
if {$dispatch_clock_gate ne $root_gate_name} {
    error "eco: [$rvalid_flop getName] is clocked from $dispatch_clock_gate, not from $root_gate_name"
}

proc is_free {inst} {
    regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
            return 0
        }
    }
    return 1
}

lassign [$rvalid_flop getLocation] target_x target_y
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_(\w+?)[0-9]+$} [$inst getName] -> kind]} continue
    if {$kind eq "tie" || ![is_free $inst]} continue
    if {$kind eq "flop" && [source_gate [pin_net $inst CLK]] ne $root_gate_name} continue
    lassign [$inst getLocation] x y
    lappend spares [list $inst [[$inst getMaster] getName] [expr {abs($x - $target_x) + abs($y - $target_y)}]]
}
set spares [lsort -integer -index 2 $spares]
puts "eco: [llength $spares] free spare cells"

# The nearest free spare whose master matches.
set taken {}
set tie_nets {}
proc take_spare {pattern} {
    foreach entry $::spares {
        lassign $entry inst master
        if {[regexp $pattern $master] && ![dict exists $::taken [$inst getName]]} {
            dict set ::taken [$inst getName] $inst
            $inst setDoNotTouch 0
            regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
            set tie [[ord::get_db_block] findNet spare_${cluster}_low]
            $tie setDoNotTouch 0
            dict set ::tie_nets [$tie getName] $tie
            return $inst
        }
    }
    error "eco: no free spare cell matches $pattern"
}

# GATES OF THE CHANGE
# Four spare flops, each holding its value inverted (QN only): the count of answers owed in two bits,
# the grant of the last cycle, and whether an answer now is the last grant's. The count steps up with
# the registered grant and down with each answer, and the reset clears it. The qualifier's next value
# needs a count of one and no grant, and the grant, late in the cycle, enters at its last gate. The
# grant register and that gate take the store's own next grant, which has the reset taken out. Each
# row: spare master pattern, output net, pin connections.
set owed0_flop [take_spare {^SDFH}]
set owed1_flop [take_spare {^SDFH}]
set granted_flop [take_spare {^SDFH}]
set ready_flop [take_spare {^SDFH}]
set owed0_n [pin_net $owed0_flop QN]
set owed1_n [pin_net $owed1_flop QN]
set granted_n [pin_net $granted_flop QN]
set ready_n [pin_net $ready_flop QN]
set gates [list \
    [list {^OR2x}   eco_answer_n         A $rvalid_n B $ready_n] \
    [list {^INVx}   eco_owed1            A $owed1_n] \
    [list {^INVx}   eco_owed0            A $owed0_n] \
    [list {^INVx}   eco_granted_last     A $granted_n] \
    [list {^XOR2x}  eco_owed_step        A $granted_n B $rvalid_n] \
    [list {^INVx}   eco_owed_step_n      A eco_owed_step] \
    [list {^OAI22x} eco_owed0_kept       A1 eco_owed0 A2 eco_owed_step B1 $owed0_n B2 eco_owed_step_n] \
    [list {^NOR2x}  eco_owed0_next       A $reset B eco_owed0_kept] \
    [list {^AO22x}  eco_owed_borrow      A1 eco_granted_last A2 eco_owed0 B1 $granted_n B2 $owed0_n] \
    [list {^AND2x}  eco_owed1_flip       A eco_owed_step B eco_owed_borrow] \
    [list {^NAND2x} eco_owed1_flip_n     A eco_owed_step B eco_owed_borrow] \
    [list {^OAI22x} eco_owed1_kept       A1 eco_owed1 A2 eco_owed1_flip B1 $owed1_n B2 eco_owed1_flip_n] \
    [list {^NOR2x}  eco_owed1_next       A $reset B eco_owed1_kept] \
    [list {^INVx}   eco_owed0_next_n     A eco_owed0_next] \
    [list {^OR2x}   eco_owed_not_one     A eco_owed1_next B eco_owed0_next_n] \
    [list {^NOR2x}  eco_answer_ready     A $issued B eco_owed_not_one] \
]
set flop_inputs [list $owed0_flop eco_owed0_next $owed1_flop eco_owed1_next $granted_flop $issued \
                     $ready_flop eco_answer_ready]
# The patched RTL's register that each spare flop holds, for the equivalence check's register map.
set flop_registers [list $owed0_flop {u_hypothesis.u_dispatch.owed[0]} $owed1_flop {u_hypothesis.u_dispatch.owed[1]} \
                        $granted_flop u_hypothesis.u_dispatch.granted_last $ready_flop u_hypothesis.u_dispatch.answer_ready]

# LOADS THAT MOVE
# Every functional load of the answer moves to the qualified answer. Scan inputs, and hold buffers
# that lead only to scan inputs, stay, so the chains shift as before.
proc scan_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} continue
        if {[string match BUFx* [[$inst getMaster] getName]] && [scan_only [pin_net $inst Y]]} continue
        return 0
    }
    return 1
}

set moved {}
set moved_pins {}
foreach iterm [$rvalid_n getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} continue
    if {[string match BUFx* [[$inst getMaster] getName]] && [scan_only [pin_net $inst Y]]} continue
    lappend moved $iterm
    lappend moved_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Paths through the moved loads, before the change.
proc report_touched {label pins} {
    set setup INF
    set hold INF
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -through $pins -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
            > $::reports/9_eco_touched_${label}_setup_$corner.txt
        report_checks -through $pins -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            > $::reports/9_eco_touched_${label}_hold_$corner.txt
    }
    puts [format "eco touched paths %s: setup %.1f ps, hold %.1f ps over both corners" $label $setup $hold]
}
report_touched before $moved_pins
puts "eco: [llength $moved] loads move from [$rvalid_n getName] to the qualified answer"

# CONNECTIONS
# Inside an incremental window, each changed net loses its wires and is routed again.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

global_route -start_incremental

set used {}
foreach gate $gates {
    set inst [take_spare [lindex $gate 0]]
    set output [lindex $gate 1]
    set net [$block findNet $output]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output]
    }
    dict set nets_by_name $output $net
    lappend used [list $inst $output]
}

foreach gate $gates entry $used {
    lassign $entry inst output
    foreach {pin source} [lrange $gate 2 end] {
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        if {[string match *dbNet* $source]} {
            set net $source
        } else {
            set net [dict get $nets_by_name $source]
        }
        $iterm connect $net
        touch $net
    }
    set iterm [$inst findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: the output of spare [$inst getName] is not open"
    }
    $iterm connect [dict get $nets_by_name $output]
    touch [dict get $nets_by_name $output]
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives $output"
}

foreach {flop next} $flop_inputs {
    set iterm [$flop findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    if {[string match *dbNet* $next]} {
        set net $next
    } else {
        set net [dict get $nets_by_name $next]
    }
    $iterm connect $net
    touch $net
    puts "eco: [$flop getName] ([[$flop getMaster] getName]) holds [$net getName]"
}
foreach net [list $owed0_n $owed1_n $granted_n $ready_n] {
    touch $net
}

set answer_n [dict get $nets_by_name eco_answer_n]
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $answer_n
}
touch $rvalid_n

# The spares in use and their tie nets stay out of every later optimization, as they were.
dict for {name inst} $taken {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}

set nets_changed [lsort [dict keys $touched]]
foreach name $nets_changed {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [llength $used] gates and [expr {[llength $flop_inputs] / 2}] flops of the spares, [llength $nets_changed] nets rerouted"

set file [open $reports/9_eco_changes.txt w]
foreach entry $used {
    puts $file "cell [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName] [lindex $entry 1]"
}
foreach {flop next} $flop_inputs {
    puts $file "cell [$flop getName] [[$flop getMaster] getName] [[[$flop findITerm D] getNet] getName]"
}
foreach {flop register} $flop_registers {
    puts $file "register [$flop getName] $register"
}
foreach iterm $moved {
    puts $file "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach name $nets_changed {
    puts $file "net $name"
}
close $file

# DETAILED ROUTE
# Any router or antenna violation stops the ECO, since a metal-only change cannot add a diode.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/9_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/9_eco_antennas.txt]
puts "eco route: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "eco: $violations router and $antennas antenna violations after the ECO's route"
}

# METAL ONLY
set cells_after [cell_table $block]
set changed 0
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry} {
        puts "eco: cell $name changed: $entry"
        incr changed
    }
}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "eco: cell $name added: $entry"
        incr changed
    }
}
if {$changed > 0} {
    error "eco: $changed cells added, removed, moved or changed"
}
puts "eco: no cell added, removed, moved or resized"

write_db $::env(RESULTS_DIR)/9_eco.odb
write_def $::env(RESULTS_DIR)/9_eco.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/9_eco.v

# EXTRACTION AND CONSTRAINTS AS READ
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/9_eco.spef
read_spef $::env(RESULTS_DIR)/9_eco.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/9_eco.spef
write_sdc $::env(RESULTS_DIR)/9_eco.sdc
report_stage 9_eco
set answer_pins {}
foreach iterm $moved {
    lappend answer_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
foreach entry $used {
    lappend answer_pins [sta::find_pin [[lindex $entry 0] getName]/Y]
}
report_touched after $answer_pins
