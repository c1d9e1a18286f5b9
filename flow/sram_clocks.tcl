source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set corner [lindex [dict keys $corner_tags] 0]
set hold_steps {10 20 30 40}

proc ps {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return "-"
    }
    return [format "%.1f" $value]
}

proc worst_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin $property])}]
    }
    return $worst
}

# MACRO CLOCKS AND PINS
# Every figure is read at one corner: SS for setup, slew and insertion, FF for hold.
set header [list macro clock_driver insertion slew ce_in_setup gate_enable_setup gate_enable_hold read_setup \
                input_hold]
foreach step $hold_steps {
    lappend header hold_below_$step
}
puts "SRAM CLOCK $corner [join $header { }]"

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]

    # The cell that drives the macro's clock pin, and the clock gate found back through buffers.
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set driver_inst [$driver getInst]
    set driver_name "[$driver_inst getName]([[$driver_inst getMaster] getName])"
    set gate_inst $driver_inst
    while {[string match BUF* [[$gate_inst getMaster] getName]]} {
        set upstream [[[$gate_inst findITerm A] getNet] getFirstOutput]
        if {$upstream eq "NULL"} break
        set gate_inst [$upstream getInst]
    }
    set gate_setup ""
    set gate_hold ""
    if {[string match ICG* [[$gate_inst getMaster] getName]]} {
        if {$gate_inst ne $driver_inst} {
            append driver_name " after [$gate_inst getName]([[$gate_inst getMaster] getName])"
        }
        set gate_setup [get_property [get_pins [$gate_inst getName]/ENA] slack_max]
        set gate_hold [get_property [get_pins [$gate_inst getName]/ENA] slack_min]
    }

    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} continue
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "clk"} continue
        if {[$iterm isInputSignal]} {
            lappend inputs [get_pins $name/$mterm]
        } else {
            lappend outputs [get_pins $name/$mterm]
        }
    }

    set hold [worst_slack $inputs slack_min]
    set row [list $name $driver_name [ps [get_property $clock_pin arrival_max_rise]] \
                 [ps [get_property $clock_pin slew_max]] [ps [get_property [get_pins $name/ce_in] slack_max]] \
                 [ps $gate_setup] [ps $gate_hold] [ps [worst_slack $outputs slack_max]] [ps $hold]]
    foreach step $hold_steps {
        set count 0
        foreach pin $inputs {
            if {[get_property $pin slack_min] < $step} {
                incr count
            }
        }
        lappend row $count
    }
    puts "SRAM CLOCK $corner [join $row { }]"
}
