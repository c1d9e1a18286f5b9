source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(POWER_CORNER)
set folder $::env(BREAKDOWN_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef
foreach threshold {LVT SLVT RVT} {
    foreach name [list AO_${threshold}_${corner}_nldm_211120.lib.gz INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
                      OA_${threshold}_${corner}_nldm_211120.lib.gz SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz \
                      SEQ_${threshold}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/$wide_macro.lib
read_liberty $platform/lib/NLDM/$narrow_macro.lib

# DESIGN
# The routed database gives the clock tree's structure, its SPEF the wires.
read_def $::env(BREAKDOWN_DEF)
read_spef $::env(BREAKDOWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# Walk each clock from its port through buffers and inverters. A clock gate starts a gated
# branch, so a buffer's level says whether it runs while the gates above it are shut.
set block [ord::get_db_block]
proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}
set class [dict create]
set queue {}
foreach port {core_clk cfg_clk} {
    set net [[$block findBTerm $port] getNet]
    lappend queue [list $net root $port]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level clock
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $class $name]} continue
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            dict set class $name [list clock_buffer_$level $clock]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $level $clock]
                }
            }
        } elseif {[string match ICG* [$master getName]]} {
            dict set class $name [list clock_gate_$level $clock]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] gated $clock]
                }
            }
        } elseif {[$master isBlock]} {
            dict set class $name [list sram_$level $clock]
        } elseif {[$master isSequential]} {
            dict set class $name [list flop_$level $clock]
        } else {
            dict set class $name [list clock_logic_$level $clock]
        }
    }
}

# UNITS
# Registers and clock gates carry their unit in their name. Each logic cell joins the unit of the
# first register whose input cone reaches it.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {![string match u_* [lindex $parts 0]] || [llength $parts] < 3} {
        return top
    }
    return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] {}]
}
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set owner [unit_of [$inst getName]]
    dict set unit [$inst getName] $owner
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] $owner]
        }
    }
}
while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
        lassign $item net owner
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $unit $name]} continue
            dict set unit $name $owner
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [list [$input getNet] $owner]
                }
            }
        }
    }
    set queue $next
}

set out [open $folder/classes.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $class $name]} {
        lassign [dict get $class $name] kind clock
    } elseif {[$master isSequential]} {
        set kind flop_unreached
        set clock -
    } else {
        set kind logic
        set clock -
    }
    set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
    puts $out "$name [$master getName] $kind $clock $owner"
}
close $out

# POWER BY INSTANCE
read_vcd -scope $::env(POWER_SCOPE) $::env(BREAKDOWN_VCD)
report_power -digits 9 > $folder/${corner}_total.txt
report_power -instances [get_cells *] -digits 9 > $folder/${corner}_instances.txt
