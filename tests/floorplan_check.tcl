source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef
read_def $::env(CHECK_DEF)

set stage $::env(CHECK_STAGE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc check {rule ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $rule: $detail"
    } else {
        incr ::failed
        puts "FAIL $rule: $detail"
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc near {a b {tolerance 0.002}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
# The core may give up one row at the die's edges, where the rails would leave the die.
set inset [expr {round($row_height * $::dbu)}]
set core_inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
set core_near [expr {[$core xMin] - [$die xMin] <= $inset && [$core yMin] - [$die yMin] <= $inset
                     && [$die xMax] - [$core xMax] <= $inset && [$die yMax] - [$core yMax] <= $inset}]
check outline [expr {$core_inside && $core_near}] \
    "die [format %.3f $width] x [format %.3f $height] um, core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um within one row of it"
check frozen_outline [expr {[near $width $die_width] && [near $height $die_height]}] \
    "die [format %.3f $width] x [format %.3f $height] um against the frozen [format %.3f $die_width] x [format %.3f $die_height] um"
check aspect [near [expr {$width / $height}] $aspect_ratio 0.01] "width over height [format %.4f [expr {$width / $height}]]"

# UTILIZATION
# Measured as the tools measure it: every instance, taps and SRAMs included, over the core. At the
# floorplan, flops count as their scan twins.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$stage eq "floorplan"} {
        set twin [$db findMaster [regsub {^DFF([HL])QNx} [$master getName] {SDF\1x}]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan"} {
    # Inside the frozen outline a changed netlist moves the figure, so it is reported and held only
    # below the placed bound.
    check utilization [expr {$measured <= 0.70}] \
        "starting utilization [format %.2f [expr {100 * $measured}]]% over the whole core ([format %+.2f [expr {100 * ($measured - $utilization)}]] points from the [format %.0f [expr {100 * $utilization}]]% at freeze)"
} else {
    check utilization [expr {$measured >= $utilization - 0.003 && $measured <= 0.70}] "placed utilization [format %.2f [expr {100 * $measured}]]%"
}

# KEEP-OUT
set side [expr {$height * $keepout_share}]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box getDX] == [$box getDY]} {
        set keepout $box
    }
}
check keepout_blockage [expr {$keepout ne ""}] "placement blockage square at the south-east corner"
if {$keepout ne ""} {
    set keepout_side [um [$keepout getDX]]
    check keepout_size [expr {$keepout_side >= $side - 0.001 && $keepout_side <= $side + $floorplan_grid}] \
        "side [format %.3f $keepout_side] um for a quarter of the east edge, [format %.3f $side] um"
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    check keepout_routing [expr {[lsort $layers] eq [lsort $keepout_layers]}] "routing blockages on [lsort $layers]"
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            incr rows
        }
    }
    check keepout_rows [expr {$rows == 0}] "$rows rows inside"
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            lappend inside [$inst getName]
        }
    }
    check keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 4]"
}

# MACROS
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $found]
}

proc pair_ok {pair} {
    if {[llength $pair] != 2} {
        return 0
    }
    lassign $pair left right
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    return [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && [$left_box yMin] == 0 && [$right_box yMin] == 0
                  && [near [um [expr {[$right_box xMin] - [$left_box xMax]}]] $::macro_channel]}]
}

set factor [macros_of $wide_macro *factor_store*]
set gram [macros_of $wide_macro *gram_store*]
set metric [macros_of $narrow_macro *metric_store*]
check factor_pair [pair_ok $factor] "factor store flush south, left mirrored, facing a $macro_channel um channel"
check gram_pair [pair_ok $gram] "Gram store flush south, left mirrored, facing a $macro_channel um channel"
if {[llength $factor] == 2 && [llength $gram] == 2 && $keepout ne ""} {
    check back_to_back [expr {[[[lindex $factor 1] getBBox] xMax] == [[[lindex $gram 0] getBBox] xMin]}] "factor and Gram pairs back to back"
    check gram_keepout [expr {[[[lindex $gram 1] getBBox] xMax] == [$keepout xMin]}] "Gram pair against the keep-out"
}
set metric [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $metric]
set stacked 0
if {[llength $metric] == 2 && $keepout ne ""} {
    lassign $metric lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    # Each macro stands off its neighbour below by at most 0.1 um, which keeps its lowest pin clear of the wide-metal spacing.
    set standoff [expr {round(0.1 * $::dbu)}]
    set stacked [expr {[$lower getOrient] eq "R0" && [$upper getOrient] eq "R0" && [$lower_box xMax] == [$die xMax]
                       && [$upper_box xMax] == [$die xMax]
                       && [$lower_box yMin] >= [$keepout yMax] && [$lower_box yMin] - [$keepout yMax] <= $standoff
                       && [$upper_box yMin] >= [$lower_box yMax] && [$upper_box yMin] - [$lower_box yMax] <= $standoff}]
}
check metric_stack $stacked "metric store stacked flush east above the keep-out, unmirrored"
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
}
check macros_fixed [expr {[llength $loose] == 0}] "[llength $loose] macros free to move [lrange $loose 0 2]"

# PINS
set middle [expr {$width / 2}]
set lowest_est $height
set highest_scan 0
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {$name in {VDD VSS}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend wrong "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[llength $bpins] != 1} {
        lappend wrong "$name has [llength $bpins] pins"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set west [expr {[$box xMin] == [$die xMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[string match est_* $name]} {
        set ok $west
        set lowest_est [expr {min($lowest_est, $y)}]
    } elseif {[string match scan_* $name]} {
        set ok $west
        set highest_scan [expr {max($highest_scan, $y)}]
    } elseif {[string match rpt_* $name]} {
        set ok [expr {$north && $x >= $middle}]
    } elseif {[string match cfg_* $name]} {
        set ok [expr {$north && $x <= $middle}]
    } elseif {$name eq "core_clk"} {
        set ok [expr {$north && abs($x - $middle) <= 0.1 * $width}]
    } else {
        set ok $north
    }
    if {!$ok} {
        lappend wrong "$name at ([format %.2f $x], [format %.2f $y]) on $layer"
    }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
check scan_below_est [expr {$highest_scan < $lowest_est}] "scan pins up to [format %.2f $highest_scan] um, stream pins from [format %.2f $lowest_est] um"

# LAYERS
lassign [split $signal_layers -] lowest highest
set tech [$db getTech]
set top_level [[$tech findLayer $highest] getRoutingLevel]
check signal_layers [expr {$top_level <= [[$tech findLayer M7] getRoutingLevel] && [[$tech findLayer $lowest] getRoutingLevel] >= 1}] \
    "signals routed on $signal_layers"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
proc wire_layers {wire} {
    set layers {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        dict set layers [[$path cget -layer] getName] 1
        while {[$paths getNextShape $shape]} {
            dict set layers [[$shape cget -layer] getName] 1
        }
    }
    return [dict keys $layers]
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach layer [wire_layers [$net getWire]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            lappend high "[$net getName] on $layer"
        }
    }
}
check signal_wires [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $highest [lrange $high 0 2]"

# SCAN CHAINS
if {$stage ne "floorplan"} {
    proc loads_of {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend found $iterm
            }
        }
        return $found
    }

    # The next scan input after a net, followed through buffers and inverters.
    proc next_scan_input {net} {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set found [next_scan_input [[$inst findITerm Y] getNet]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
        return ""
    }

    proc reaches_port {net port} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
            # The gate that holds a scan output low outside shift
            if {[string match scan_out_gate_* [$inst getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]
                && [reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
        }
        return 0
    }

    proc clock_of {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    set next [[$driver findITerm A] getNet]
                } elseif {[string match ICG* $master]} {
                    set next [[$driver findITerm CLK] getNet]
                }
            }
            set net $next
        }
        return ""
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan_flops
        } elseif {[regexp {^DFF} $master]} {
            check scan_swap 0 "[$inst getName] is no scan flop"
        }
    }

    set chained 0
    set chain 0
    dict for {clock count} $scan_chains {
        for {set index 0} {$index < $count} {incr index} {
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set length 0
            set mixed {}
            set ended 0
            set last ""
            set si [next_scan_input [$scan_in getNet]]
            while {$si ne "" && $length <= $scan_flops} {
                set inst [$si getInst]
                if {[clock_of $inst] ne $clock} {
                    lappend mixed [$inst getName]
                }
                incr length
                set last $inst
                set qn [[$inst findITerm QN] getNet]
                if {[reaches_port $qn "scan_out\[$chain\]"]} {
                    set ended 1
                    break
                }
                set si [next_scan_input $qn]
            }
            check chain_$chain [expr {$ended && $length > 0 && [llength $mixed] == 0}] \
                "$length flops on $clock from scan_in\[$chain\] to scan_out\[$chain\], [llength $mixed] on another clock"
            incr chained $length
            incr chain
        }
    }
    check chain_count [expr {$chain == 16 && $chained == $scan_flops}] "$chain chains hold $chained of $scan_flops scan flops"

    set enables 0
    set unreached 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        while {$net ne "NULL"} {
            if {[$block findBTerm scan_en] in [$net getBTerms]} break
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            incr unreached
        }
    }
    set direct [llength [loads_of [[$block findBTerm scan_en] getNet]]]
    check scan_enable_tree [expr {$unreached == 0 && $direct <= $scan_trunk_fanout}] \
        "$unreached scan enables off the buffer tree, $direct loads on the port"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
