source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

set source_stage $::env(RESULTS_DIR)/$::env(VT_SOURCE)
read_db $source_stage.odb
read_spef $source_stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $source_stage.spef
report_stage 8_1_before

set db [ord::get_db]
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# The L, SL and R cells of the kit share footprints and pin shapes, so a swap leaves every wire and
# via as it was.
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

proc threshold_counts {block} {
    set counts {L 0 SL 0 R 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> threshold] && ![physical_only $master]} {
            dict incr counts $threshold
        }
    }
    return $counts
}

# Standard-cell leakage without the SRAMs, from the libraries' default states.
proc cell_leakage_mw {label} {
    set file $::env(REPORTS_DIR)/8_vt_power_$label.json
    report_power -corner ss -format json > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set group ""
    set leakage {}
    foreach line $lines {
        regexp {^\s*"(\w+)": \{} $line -> group
        if {$group in {Sequential Combinational Clock} && [regexp {"leakage": ([-+.0-9e]+)} $line -> value]} {
            dict set leakage $group [expr {1e3 * $value}]
        }
    }
    if {[dict size $leakage] != 3} {
        error "vt: leakage of [dict keys $leakage] only in $file"
    }
    return [tcl::mathop::+ {*}[dict values $leakage]]
}

proc print_counts {label counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set shares {}
    foreach {threshold name} {SL SLVT L LVT R RVT} {
        set count [dict get $counts $threshold]
        lappend shares [format "%s %d (%.1f%%)" $name $count [expr {100.0 * $count / $total}]]
    }
    puts [format "vt %s: %d cells, %s, cell leakage %.3f mW at SS" $label $total [join $shares ", "] \
              [cell_leakage_mw $label]]
}

# SLVT CELLS BY UNIT AND PATH GROUP
# Logic cells have no hierarchy in their names, so each SLVT cell is charged to the endpoint of its
# worst setup path. That endpoint is found by following the least slack forward from the cell's
# output, and every output passed on the way keeps its endpoint for the next cell.
set sequential_cells {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)}

proc pin_slack {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max
}

# A register's unit and bank, with generate and bit indices dropped.
proc register_group {name} {
    set name [string map {\\ {}} $name]
    regsub {\$.*$} $name {} name
    regsub {\.u_icg$} $name {} name
    set parts [split $name .]
    set unit [join [lrange $parts 0 end-1] .]
    regsub -all {\[[0-9]+\]} $unit {[N]} unit
    regsub {(\[[0-9]+\])+$} [lindex $parts end] {} bank
    return [list $unit $bank]
}

proc endpoint_group {iterm} {
    set trail {}
    while {1} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[info exists ::endpoint_of($name)]} {
            set group $::endpoint_of($name)
            break
        }
        lappend trail $name

        set next NULL
        set worst INF
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [set slack [pin_slack $load]] < $worst} {
                    set worst $slack
                    set next $load
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "OUTPUT"} continue
                set slack [get_property [sta::find_pin [$bterm getName]] slack_max]
                if {$slack < $worst} {
                    set worst $slack
                    set next $bterm
                }
            }
        }

        if {$next eq "NULL"} {
            set group {unconstrained {}}
            break
        }
        if {[string match *dbBTerm* $next]} {
            regsub {\[[0-9]+\]$} [string map {\\ {}} [$next getName]] {} port
            set group [list port $port]
            break
        }
        set inst [$next getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro [string map {\\ {}} [$inst getName]]
            regsub -all {\[[0-9]+\]} $macro {[N]} macro
            regsub {[0-9]+$} $macro N macro
            regsub {\[[0-9]+\]$} [[$next getMTerm] getName] {} pin
            set group [list $macro $pin]
            break
        }
        if {[regexp $::sequential_cells [$master getName]]} {
            set group [register_group [$inst getName]]
            break
        }

        set iterm NULL
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && ($iterm eq "NULL" || [pin_slack $output] < $worst)} {
                set worst [pin_slack $output]
                set iterm $output
            }
        }
    }
    foreach name $trail {
        set ::endpoint_of($name) $group
    }
    return $group
}

# One line per SLVT cell: kind, unit, path group, worst slack and leakage at SS.
proc slvt_cells {block} {
    array unset ::endpoint_of
    set scene [sta::find_scene ss]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match *_ASAP7_75t_SL [$master getName]] || [physical_only $master]} continue
        set kind logic
        if {[string match ICG* [$master getName]]} {
            set kind gate
        } elseif {[regexp $::sequential_cells [$master getName]]} {
            set kind flop
        }
        set output NULL
        set output_slack INF
        set worst INF
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            set worst [expr {min($worst, $slack)}]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "logic" && [sta::is_clock $pin]} {
                    set kind clock
                }
                if {$output eq "NULL" || $slack < $output_slack} {
                    set output $iterm
                    set output_slack $slack
                }
            }
        }

        if {$kind eq "clock"} {
            set group {{clock tree} {}}
        } elseif {$kind ne "logic" && ($output eq "NULL" || $worst < $output_slack)} {
            set group [register_group [$inst getName]]
        } elseif {$output eq "NULL"} {
            set group {unconstrained {}}
        } else {
            set group [endpoint_group $output]
        }
        if {$kind in {logic clock}} {
            set unit [lindex $group 0]
        } else {
            set unit [lindex [register_group [$inst getName]] 0]
        }
        set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
        lappend cells [list $kind $unit [join $group " "] $worst [expr {1e6 * $leakage}]]
    }
    return $cells
}

proc slvt_report {block label} {
    set cells [slvt_cells $block]
    set units {}
    set groups {}
    foreach cell $cells {
        lassign $cell kind unit group slack leakage
        if {$unit ni $units} {
            lappend units $unit
            foreach key {clock gate flop logic total leakage} {
                set count($unit,$key) 0
            }
        }
        incr count($unit,$kind)
        incr count($unit,total)
        set count($unit,leakage) [expr {$count($unit,leakage) + $leakage}]
        dict lappend groups $group [list $kind $slack $leakage]
    }

    set lines [list "SLVT cells $label the swap: [llength $cells], by unit" \
                   [format "%-66s %6s %6s %6s %6s %6s %9s" unit clock gates flops logic total "leak uW"]]
    foreach unit [lsort $units] {
        lappend lines [format "%-66s %6d %6d %6d %6d %6d %9.2f" $unit $count($unit,clock) $count($unit,gate) \
                           $count($unit,flop) $count($unit,logic) $count($unit,total) $count($unit,leakage)]
    }

    set ranked {}
    dict for {group members} $groups {
        set slacks [lsort -real [lmap member $members {lindex $member 1}]]
        set leakage [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]
        set logic [llength [lsearch -all -index 0 $members logic]]
        lappend ranked [list $group [llength $members] $logic [lindex $slacks 0] \
                            [lindex $slacks [expr {[llength $slacks] / 2}]] $leakage]
    }
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    set title "SLVT cells $label the swap by the endpoint of their worst setup path"
    lappend lines "" "$title, top 20 of [llength $ranked] groups" \
        [format "%-70s %6s %6s %9s %9s %9s" "endpoint unit and register bank" cells logic \
             "worst ps" "median ps" "leak uW"]
    foreach row [lrange $ranked 0 19] {
        lappend lines [format "%-70s %6d %6d %9.1f %9.1f %9.2f" {*}$row]
    }
    lappend lines ""
    set text [join $lines \n]
    puts $text
    set channel [open $::env(REPORTS_DIR)/8_vt_slvt.txt [expr {$label eq "before" ? "w" : "a"}]]
    puts $channel $text
    close $channel
}

print_counts before [threshold_counts $block]
slvt_report $block before

# The worst setup or hold slack of any path through a cell, at either corner.
proc cell_slack {pins property} {
    set worst INF
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin $property])}]
    }
    return $worst
}

# CONTROL UNITS
# A metal-only ECO lands in these units, and it cannot buy slack back by size or threshold, so the
# swap leaves their endpoints the ECO margin where they have it. The SRAM wrappers count without
# their read data registers, which hold no look-ahead logic.
set eco_margin 80.0
set control_units {
    {hypothesis dispatch} u_hypothesis.u_dispatch
    {report control} u_back.u_control
    {report formatter} u_back.u_formatter
    {register file} u_register_file
    {register port} u_register_port
    {front sequencer} u_front.u_sequencer
    {SRAM look-ahead} {u_gram_store u_factor_store u_metric_store}
}

# The ECO qualifies every use of the Gram store's read valid in the dispatch. Its endpoints, by
# unit and bank, are read both at their worst and on the paths from the read valid register.
set read_valid_register {u_gram_store b_rvalid}
set eco_endpoints {
    u_hypothesis.u_dispatch.g_bank[N] u_bank_gate {dispatch bank gate enables}
    u_hypothesis.u_dispatch loaded {dispatch loaded}
    u_hypothesis.u_dispatch read_waiting {dispatch read_waiting}
    u_gram_store gate_enable {Gram look-ahead, from gram_rd_req_next}
}

proc control_unit {group} {
    lassign $group unit bank
    dict for {name prefixes} $::control_units {
        foreach prefix $prefixes {
            if {$unit eq $prefix || [string match $prefix.* $unit]} {
                if {$name eq "SRAM look-ahead" && $bank eq "rdata"} {
                    return ""
                }
                return $name
            }
        }
    }
    return ""
}

# Each control register or clock gate: {instance unit group clock_pin data_pins}.
set control_endpoints {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $sequential_cells [$master getName]] || [string match spare_* [$inst getName]]} continue
    set group [register_group [$inst getName]]
    set unit [control_unit $group]
    if {$unit eq ""} continue
    set clock_pin ""
    set data_pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
            set clock_pin $pin
        } else {
            lappend data_pins $pin
        }
    }
    if {$clock_pin ne ""} {
        lappend control_endpoints [list $inst $unit $group $clock_pin $data_pins]
    }
}

set margin_before {}
foreach endpoint $control_endpoints {
    dict set margin_before [lindex $endpoint 0] [cell_slack [lindex $endpoint 4] slack_max]
}
puts "vt: [llength $control_endpoints] registers and clock gates in the control units"

set read_valid_clock ""
foreach endpoint $control_endpoints {
    if {[lindex $endpoint 2] eq $read_valid_register} {
        set read_valid_clock [lindex $endpoint 3]
    }
}
if {$read_valid_clock eq ""} {
    error "vt: no register $read_valid_register"
}

# {group slack}: the worst setup slack from the read valid register into each group of the ECO's endpoints.
proc read_valid_slacks {} {
    set slacks {}
    foreach {unit bank label} $::eco_endpoints {
        set data_pins [concat {*}[lmap endpoint $::control_endpoints {
            if {[lindex $endpoint 2] eq [list $unit $bank]} {lindex $endpoint 4} else continue}]]
        if {[llength $data_pins] == 0} {
            error "vt: no endpoint of $unit $bank"
        }
        set paths [find_timing_paths -from $::read_valid_clock -to $data_pins -path_delay max]
        dict set slacks $label [tcl::mathfunc::min INF {*}[lmap path $paths {get_property $path slack}]]
    }
    return $slacks
}
set read_valid_before [read_valid_slacks]

# CANDIDATES
# Clock buffers and clock gates keep their cells, so that the tree's latency and skew stay as
# built, and so does the scan enable tree, which the flow marked dont_touch. Cells that drive an
# output port keep theirs too, since the swap looks at slack and not at slew: an RVT scan_out
# buffer left a 39 fF wire to its pin at 320.8 ps of slew at SS, over the 320 ps limit. Every other
# standard cell may step from SL to L and from L to R.
set next_threshold {SL L L R}
set cell_pins {}
set spares 0
set port_drivers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Spare cells stay LVT for the ECO. The spare gates are dont_touch, the spare flops are not.
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[$master isBlock] || [physical_only $master] || [$inst isDoNotTouch]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName]]} continue
    set pins {}
    set clock_cell 0
    set port_driver 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal] && [sta::is_clock $pin]} {
            set clock_cell 1
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            set port_driver 1
        }
        lappend pins $pin
    }
    if {$port_driver} {
        incr port_drivers
    } elseif {!$clock_cell} {
        dict set cell_pins $inst $pins
    }
}
puts "vt: [dict size $cell_pins] cells off the clock network, $spares spare cells and $port_drivers port drivers left out"

proc higher_master {db inst thresholds} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base threshold] || $threshold ni $thresholds} {
        return NULL
    }
    set master [$db findMaster ${base}_ASAP7_75t_[dict get $::next_threshold $threshold]]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        return NULL
    }
    return $master
}

# SETUP PASSES
# Each pass steps every cell whose paths have at least the pass's slack, then steps back the cells
# left under the margin. Those with the least slack before the pass go back first, half of them at a
# time, since many cells on one path can share the blame. An SL cell leaks several times as much as
# its L twin, so the SL cells take the slack first, in a round of their own.
set setup_margin 20.0

# The control endpoints' clock pins take the difference of the two margins as extra setup
# uncertainty during the passes, so that every path into them keeps the ECO margin and every other
# path the setup margin. A pin's uncertainty replaces its clock's, so the clock's is added in.
set constraints [file tempfile constraints_file .sdc]
close $constraints
write_sdc $constraints_file
set channel [open $constraints_file]
set clock_uncertainty {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (\S+)$} $line -> value clock]} {
        dict set clock_uncertainty $clock $value
    }
}
close $channel
file delete $constraints_file
set control_clock_pins {}
foreach endpoint $control_endpoints {
    set clock_pin [lindex $endpoint 3]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set_clock_uncertainty -setup [expr {[dict get $clock_uncertainty $clock] + $eco_margin - $setup_margin}] $clock_pin
    lappend control_clock_pins $clock_pin
}
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_floor [expr {min($hold_before, $hold_margin)}]
set swapped {}
foreach thresholds {SL {SL L}} {
    foreach pass_slack [list 400 300 200 150 110 80 60 45 35 28 $setup_margin] {
        # Slacks are all read before the first swap, since each read after a swap retimes the design.
        set stepped {}
        dict for {inst pins} $cell_pins {
            set master [higher_master $db $inst $thresholds]
            if {$master eq "NULL"} continue
            set slack [cell_slack $pins slack_max]
            if {$slack >= $pass_slack} {
                dict set stepped $inst [list [$inst getMaster] $slack $master]
            }
        }
        dict for {inst entry} $stepped {
            $inst swapMaster [lindex $entry 2]
        }

        set reverted 0
        while {1} {
            set late {}
            dict for {inst entry} $stepped {
                if {[cell_slack [dict get $cell_pins $inst] slack_max] < $setup_margin} {
                    lappend late [list $inst [lindex $entry 1]]
                }
            }
            if {[llength $late] == 0} break
            set late [lsort -real -index 1 $late]
            set count [expr {max(1, [llength $late] / 2)}]
            foreach item [lrange $late 0 [expr {$count - 1}]] {
                set inst [lindex $item 0]
                $inst swapMaster [lindex [dict get $stepped $inst] 0]
                dict unset stepped $inst
                incr reverted
            }
        }
        dict for {inst entry} $stepped {
            if {![dict exists $swapped $inst]} {
                dict set swapped $inst [lindex $entry 0]
            }
        }
        puts [format "vt pass of %s at %.0f ps: %d cells stepped up, %d stepped back, setup WNS %.1f ps with the control margin" \
                  $thresholds $pass_slack [expr {[dict size $stepped] + $reverted}] $reverted \
                  [expr {1e12 * [sta::worst_slack_cmd max]}]]
    }
}

# HOLD AT FF
# A slower cell only lengthens its own paths, but a stepped flop brings its own hold time, and its
# lighter clock pin moves the clock a little. Any stepped cell on a path under the hold floor, or
# under the setup margin once more, goes back to the cell that it had.
while {1} {
    set early {}
    dict for {inst original} $swapped {
        if {[cell_slack [dict get $cell_pins $inst] slack_min] < $hold_floor
            || [cell_slack [dict get $cell_pins $inst] slack_max] < $setup_margin} {
            lappend early $inst
        }
    }
    if {[llength $early] == 0} break
    foreach inst $early {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
    }
    puts "vt: [llength $early] cells returned for hold or setup"
}

unset_clock_uncertainty -setup $control_clock_pins

# MARGIN OF THE CONTROL UNITS
proc margin_rows {endpoints} {
    set rows {}
    foreach endpoint $endpoints {
        lassign $endpoint inst unit group clock_pin data_pins
        lappend rows [list $inst $unit $group [dict get $::margin_before $inst] [cell_slack $data_pins slack_max]]
    }
    return $rows
}

proc worst {values} {
    return [tcl::mathfunc::min INF {*}$values]
}

set rows [margin_rows $control_endpoints]
set period [get_property [get_clocks core_clk] period]
set lines [list [format "Setup slack at the control units' registers and clock gates, SS, core_clk at %.0f ps, against %.0f ps" \
                     $period $eco_margin] \
               [format "%-22s %9s %10s %10s %9s %14s" unit endpoints "worst ps" "" "under" "under before"] \
               [format "%-22s %9s %10s %10s %9s %14s" "" "" before after "after" "the swap"]]
set fallen {}
foreach unit [dict keys $control_units] {
    set members [lsearch -all -inline -index 1 $rows $unit]
    set under_after [lmap row $members {if {[lindex $row 4] < $eco_margin} {set row} else continue}]
    set under_before [lmap row $under_after {if {[lindex $row 3] < $eco_margin} {set row} else continue}]
    foreach row $under_after {
        if {[lindex $row 3] >= $eco_margin} {
            lappend fallen $row
        }
    }
    lappend lines [format "%-22s %9d %10.1f %10.1f %9d %14d" $unit [llength $members] \
                       [worst [lmap row $members {lindex $row 3}]] [worst [lmap row $members {lindex $row 4}]] \
                       [llength $under_after] [llength $under_before]]
}
set read_valid_after [read_valid_slacks]
lappend lines "" "Endpoints of the Gram answer qualifier: worst of all paths, and of the paths from the read valid register" \
    [format "%-42s %9s %10s %10s %10s %10s" "endpoint group" endpoints "all before" "all after" "rvalid bef" "rvalid aft"]
foreach {unit bank label} $eco_endpoints before [dict values $read_valid_before] after [dict values $read_valid_after] {
    set members [lmap row $rows {if {[lindex $row 2] eq [list $unit $bank]} {set row} else continue}]
    lappend lines [format "%-42s %9d %10.1f %10.1f %10.1f %10.1f" $label [llength $members] \
                       [worst [lmap row $members {lindex $row 3}]] [worst [lmap row $members {lindex $row 4}]] \
                       $before $after]
}
lappend lines "" "Endpoints under $eco_margin ps after the swap that had it before: [llength $fallen]"
foreach row $fallen {
    lassign $row inst unit group before after
    lappend lines [format "  %-70s %8.1f %8.1f" [string map {\\ {}} [$inst getName]] $before $after]
}
puts [join $lines \n]

set details [list "" "Control endpoints under $eco_margin ps after the swap, worst first: before and after, ps"]
foreach row [lsort -real -index 4 $rows] {
    lassign $row inst unit group before after
    if {$after >= $eco_margin} break
    lappend details [format "%-20s %-72s %8.1f %8.1f" $unit [string map {\\ {}} [$inst getName]] $before $after]
}
set channel [open $::env(REPORTS_DIR)/8_vt_margin.txt w]
puts $channel [join [concat $lines $details] \n]
close $channel

print_counts after [threshold_counts $block]
slvt_report $block after
set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
if {$hold_after < $hold_floor} {
    puts [format "vt: hold WNS %.1f ps is under the floor of %.1f ps on paths through unchanged cells" \
              $hold_after $hold_floor]
}

# DATABASE, DEF AND NETLIST
write_db $::env(RESULTS_DIR)/8_vt.odb
write_def $::env(RESULTS_DIR)/8_vt.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/8_vt.v

# EXTRACTION AND CONSTRAINTS AS READ
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_vt.spef
read_spef $::env(RESULTS_DIR)/8_vt.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/8_vt.spef
write_sdc $::env(RESULTS_DIR)/8_vt.sdc
report_stage 8_vt
