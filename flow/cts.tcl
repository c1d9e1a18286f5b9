source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/3_2_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# ROOT AND SRAM CLOCK GATES
# The root gate stands by the core_clk pin, ahead of every sink but the always-on set, and each SRAM
# gate stands at its macro's clock pin, so that the tree reaches each gate as one of its sinks and
# no wire longer than a gate's own reach runs to a macro. Both are sized up from the wrapper's
# cell, which cannot drive a macro clock pin within the clock slew limit.
set gate_cell [$db findMaster $macro_gate_cell]

proc clock_gate_driving {iterm} {
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return NULL
}

proc place_beside {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set root_pin [$block findBTerm core_clk]
set root_gate [$block findInst $root_gate_name]
if {$root_gate eq "NULL"} {
    error "cts: no root clock gate $root_gate_name"
}
$root_gate swapMaster $gate_cell
set pin_box [[lindex [$root_pin getBPins] 0] getBBox]
set core [$block getCoreArea]
place_beside $root_gate [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core yMax] - 4 * [$gate_cell getHeight]}]
puts "cts: root clock gate [$root_gate getName] at the core_clk pin"

set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        set gate [clock_gate_driving $iterm]
        if {$gate eq "NULL"} {
            error "cts: [$inst getName] has no clock gate at its clock pin"
        }
        $gate swapMaster $gate_cell
        lassign [$iterm getAvgXY] -> pin_x pin_y
        set macro_box [$inst getBBox]
        if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
            set gate_x [expr {[$macro_box xMin] - 2 * [$gate_cell getWidth]}]
        } else {
            set gate_x [expr {[$macro_box xMax] + [$gate_cell getWidth]}]
        }
        place_beside $gate $gate_x $pin_y
        puts "cts: [$gate getName] at the clock pin of [$inst getName]"
        incr macro_gates
    }
}
if {$macro_gates != 6} {
    error "cts: $macro_gates SRAM clock gates found, not 6"
}
detailed_placement

# CLOCK TREES
# Clock wires are estimated on M5, where the trunks run, instead of the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# A clock with few registers can be left without a tree, which sign-off does not accept.
foreach clock [all_clocks] {
    set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
    set bare 0
    foreach iterm [$port_net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr bare
        }
    }
    if {$bare > 0} {
        insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] \
            -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
        puts "cts: [get_name $clock] had $bare loads on its port and got a root buffer"
    }
}

# ROOT GATE IN PLACE OF A BUFFER STAGE
# The tree builder puts a leaf buffer ahead of the root gate and a root buffer of its own behind it,
# two stages that every gated register would see on top of the tree of release 1.1, and the modem
# clocks its side of the ports at that tree's mean arrival. The gate is fed from the root buffer
# and drives the first level of its tree itself, and the always-on branch then gives up the delay
# buffers that balanced it to the later tree.
# Both sides are read as the late arrival, the slow corner's.
proc clock_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc tree_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return NULL
    }
    return [lindex $loads 0]
}

proc bypass_buffer {block buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts [format "cts: registers' mean late arrival %.1f ps as the tree was built" [tree_mean]]

set gate_clock [$root_gate findITerm CLK]
set leaf_buffer [[[$gate_clock getNet] getFirstOutput] getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts: the root gate is driven by [$leaf_buffer getName], not by a leaf buffer"
}
$gate_clock disconnect
$gate_clock connect [[$leaf_buffer findITerm A] getNet]

set gated_load [single_load [[$root_gate findITerm GCLK] getNet]]
if {$gated_load eq "NULL" || ![string match BUF* [[[$gated_load getInst] getMaster] getName]]} {
    error "cts: the root gate drives no single root buffer"
}
set gated_root [[$gated_load getInst] getName]
bypass_buffer $block [$gated_load getInst]
$root_gate swapMaster $gate_cell
puts "cts: root gate fed from the root buffer, $gated_root taken out behind it"

# The always-on registers hang at the end of a chain of single buffers from the leaf buffer, which
# the builder added to balance them. Buffers come out of the chain, from its start, while the
# branch stays later than the gated registers' mean by more than half a stage.
proc branch_arrival {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend arrivals {*}[branch_arrival [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend arrivals [clock_arrival $iterm]
        }
    }
    return $arrivals
}

proc branch_means {leaf_buffer} {
    set branch [branch_arrival [[$leaf_buffer findITerm Y] getNet]]
    return [list [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}] [tree_mean]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
lassign [branch_means $leaf_buffer] branch_mean tree_mean
puts [format "cts: always-on branch at %.1f ps against the tree's mean of %.1f ps" $branch_mean $tree_mean]
set removed 0
while {1} {
    set chain_start [single_load [[$leaf_buffer findITerm Y] getNet]]
    if {$chain_start eq "NULL" || ![string match BUF* [[[$chain_start getInst] getMaster] getName]]} break
    set chain_buffer [$chain_start getInst]
    set stage [expr {[clock_arrival [$chain_buffer findITerm Y]] - [clock_arrival $chain_start]}]
    if {$branch_mean - $tree_mean < $stage / 2.0} break
    bypass_buffer $block $chain_buffer
    estimate_parasitics -placement
    incr removed
    lassign [branch_means $leaf_buffer] branch_mean tree_mean
}
puts [format "cts: %d delay buffers taken out of the always-on branch, now %.1f ps against the tree's mean of %.1f ps" \
          $removed $branch_mean $tree_mean]

# BUDGETS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 4_1_tree

# REPAIR
# The repair alone sees rpt_ready's minimum delay raised by the difference of the two hold margins,
# and the SDC is read again after it.
repair_design
set_input_delay {*}$core_outside -min [expr {$hold_margin - $ready_hold_margin}] [get_ports rpt_ready]
repair_timing -setup_margin 0 -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_sdc $::env(RESULTS_DIR)/4_cts.sdc
