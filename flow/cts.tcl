source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/3_2_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers
# around them. Their clock pins are taken off before the tree and hung on the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
        if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the clock nets"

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

# Each SRAM clock pin gets a buffer of its own beside it, driven by the net that drives the nearest
# register leaf of its former clock net. The SRAM then sees the registers' insertion delay, and no
# leaf takes the extra load, which broke the clock slew limit at its registers.
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$iterm getInst] findITerm Y]
            lappend leaves {*}[tree_leaves [$output getNet]]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}

set index 0
foreach pair $macro_clocks {
    lassign $pair iterm name
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf [tree_leaves [$block findNet $name]] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] -> x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf below $name for [[$iterm getInst] getName]"
    }
    set leaf_buffer [$best getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName] clocked by [$buffer getName], a copy of [$leaf_buffer getName]"
    incr index
}

# BUDGETS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 4_1_tree

# REPAIR
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_sdc $::env(RESULTS_DIR)/4_cts.sdc
