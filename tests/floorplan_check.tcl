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
    set chain_of {}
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
                dict set chain_of [$inst getName] $chain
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

# SPARE CELLS
# The placed design holds the spare table: the count and mix of the clusters, the grid, LVT cells,
# inputs tied to the cluster's own tie net, outputs open, and each cluster's flops on one clock and
# in the chains of that clock.
if {$stage ne "floorplan"} {
    set cell_count 1
    foreach {kind entry} $spare_mix {
        incr cell_count [lindex $entry 1]
    }
    set pattern "^spare_c(\\d\\d)_(tie|(?:[join [dict keys $spare_mix] |])\\d+)\$"
    set clusters {}
    set misnamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[regexp $pattern $name -> index]} {
            dict lappend clusters $index $inst
        } else {
            lappend misnamed $name
        }
    }
    set spare_cells [expr {[llength [concat {*}[dict values $clusters]]] + [llength $misnamed]}]
    check spare_names [expr {[llength $misnamed] == 0}] "[llength $misnamed] spare cells off the naming rule [lrange $misnamed 0 2]"
    check spare_count [expr {[dict size $clusters] == $spare_clusters && $spare_cells == $spare_clusters * $cell_count}] \
        "[dict size $clusters] clusters and $spare_cells cells, for $spare_clusters clusters of $cell_count cells"

    # MIX, THRESHOLD AND STATUS
    set expected [list tie $spare_tie]
    foreach {kind entry} $spare_mix {
        lassign $entry master count
        for {set index 0} {$index < $count} {incr index} {
            lappend expected $kind$index $master
        }
    }
    set expected [lsort -stride 2 -index 0 $expected]
    set wrong_mix {}
    set not_lvt {}
    set loose {}
    dict for {index members} $clusters {
        set found {}
        foreach inst $members {
            regexp {^spare_c\d\d_(.*)$} [$inst getName] -> cell
            set master [[$inst getMaster] getName]
            lappend found $cell $master
            if {![string match *_ASAP7_75t_L $master]} {
                lappend not_lvt [$inst getName]
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend loose [$inst getName]
            }
        }
        if {[lsort -stride 2 -index 0 $found] ne $expected} {
            lappend wrong_mix c$index
        }
    }
    check spare_mix [expr {[llength $wrong_mix] == 0}] "[llength $wrong_mix] clusters off the mix [lrange $wrong_mix 0 4]"
    check spare_lvt [expr {[llength $not_lvt] == 0}] "[llength $not_lvt] spare cells off LVT [lrange $not_lvt 0 2]"
    check spare_fixed [expr {[llength $loose] == 0}] "[llength $loose] spare cells not fixed [lrange $loose 0 2]"

    # TIES AND OUTPUTS
    # Every input but a flop's SE and SI is on the cluster's tie net, which the tie drives alone, and
    # no gate output reaches another pin.
    set untied {}
    set driven {}
    dict for {index members} $clusters {
        set low [$block findNet spare_c${index}_low]
        foreach inst $members {
            set flop [string match SDF* [[$inst getMaster] getName]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$flop && $pin in {SE SI CLK}} continue
                    if {$low eq "NULL" || $net ne $low} {
                        lappend untied [$inst getName]/$pin
                    }
                } elseif {$flop} {
                    continue
                } elseif {[string match *_tie [$inst getName]]} {
                    if {$low eq "NULL" || $net ne $low || [llength [$low getBTerms]] > 0} {
                        lappend untied [$inst getName]/$pin
                        continue
                    }
                    foreach load [$low getITerms] {
                        if {[$load getInst] ni $members} {
                            lappend untied "[[$load getInst] getName] on spare_c${index}_low"
                        }
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend driven [$inst getName]/$pin
                }
            }
        }
    }
    check spare_ties [expr {[llength $untied] == 0}] "[llength $untied] spare inputs off their cluster's tie net [lrange $untied 0 2]"
    check spare_outputs [expr {[llength $driven] == 0}] "[llength $driven] spare gate outputs connected [lrange $driven 0 2]"

    # GRID
    # A cluster's centre lies within the reach of a point of the finer grid, which holds the base
    # grid's points. Clusters off the base grid stand by the control units, as many by each as the
    # table gives.
    proc cluster_box {members} {
        set box [[lindex $members 0] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        foreach inst $members {
            set box [$inst getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        return [list $x1 $y1 $x2 $y2]
    }

    proc unit_median {pattern} {
        set xs {}
        set ys {}
        foreach inst [$::block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend xs [um $x]
                lappend ys [um $y]
            }
        }
        if {[llength $xs] == 0} {
            return ""
        }
        set middle [expr {[llength $xs] / 2}]
        return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
    }

    # Half a site and half a row come on top of the reach where the flow snaps a cluster to the rows.
    set tolerance [expr {$spare_reach + 0.2}]
    set centres {}
    set points {}
    set off_grid {}
    set dense {}
    set base 0
    dict for {index members} $clusters {
        lassign [cluster_box $members] x1 y1 x2 y2
        set x [um [expr {($x1 + $x2) / 2.0}]]
        set y [um [expr {($y1 + $y2) / 2.0}]]
        dict set centres $index [list $x $y]
        set px [expr {round($x / $spare_dense_pitch) * $spare_dense_pitch}]
        set py [expr {round($y / $spare_dense_pitch) * $spare_dense_pitch}]
        if {hypot($x - $px, $y - $py) > $tolerance} {
            lappend off_grid c$index
            continue
        }
        dict lappend points "$px $py" c$index
        set on_base [expr {[near [expr {fmod($px - $spare_pitch / 2, $spare_pitch)}] 0.0 0.01]
                           && [near [expr {fmod($py - $spare_pitch / 2, $spare_pitch)}] 0.0 0.01]}]
        if {$on_base} {
            incr base
        } else {
            dict set dense $index [list $x $y]
        }
    }
    set shared {}
    dict for {point names} $points {
        if {[llength $names] > 1} {
            lappend shared $names
        }
    }
    check spare_grid [expr {[llength $off_grid] == 0 && [llength $shared] == 0}] \
        "[llength $off_grid] clusters farther than [format %.1f $tolerance] um from a point of the $spare_dense_pitch um grid [lrange $off_grid 0 4], [llength $shared] points with two clusters"
    set dense_wanted 0
    set thin {}
    foreach {pattern count} $spare_dense_units {
        incr dense_wanted $count
        set median [unit_median $pattern]
        set close 0
        if {$median ne ""} {
            dict for {index centre} $dense {
                if {hypot([lindex $centre 0] - [lindex $median 0], [lindex $centre 1] - [lindex $median 1]) <= $spare_pitch} {
                    incr close
                }
            }
        }
        if {$close < $count} {
            lappend thin "$pattern ($close of $count)"
        }
    }
    check spare_base_grid [expr {$base == $spare_clusters - $dense_wanted}] \
        "$base clusters on the $spare_pitch um grid, [expr {$spare_clusters - $dense_wanted}] in the table"
    check spare_dense_grid [expr {[dict size $dense] == $dense_wanted && [llength $thin] == 0}] \
        "[dict size $dense] clusters on the $spare_dense_pitch um grid, $dense_wanted in the table, [llength $thin] control units without theirs within $spare_pitch um [lrange $thin 0 2]"

    # Clear of every macro's halo and of the keep-out with the same margin
    set halo [expr {round($macro_halo * $::dbu)}]
    set keep_clear {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend keep_clear [$inst getBBox]
        }
    }
    if {$keepout ne ""} {
        lappend keep_clear $keepout
    }
    set crowding {}
    dict for {index members} $clusters {
        lassign [cluster_box $members] x1 y1 x2 y2
        foreach box $keep_clear {
            if {$x1 < [$box xMax] + $halo && $x2 > [$box xMin] - $halo && $y1 < [$box yMax] + $halo && $y2 > [$box yMin] - $halo} {
                lappend crowding c$index
            }
        }
    }
    check spare_halos [expr {[llength $crowding] == 0}] "[llength $crowding] clusters within $macro_halo um of a macro or the keep-out [lrange $crowding 0 4]"

    # CLOCKS AND CHAINS
    # The clock port behind a flop and the clock gates on the way to it.
    proc clock_route {inst} {
        set net [[$inst findITerm CLK] getNet]
        set gates {}
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [$bterm getName] $gates]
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
                    lappend gates [$driver getName]
                    set next [[$driver findITerm CLK] getNet]
                }
            }
            set net $next
        }
        return [list "" $gates]
    }

    set first_chain {}
    set chain 0
    dict for {clock count} $scan_chains {
        dict set first_chain $clock [list $chain [expr {$chain + $count - 1}]]
        incr chain $count
    }
    set by_clock {}
    set unclocked {}
    set off_chain {}
    dict for {index members} $clusters {
        set routes {}
        foreach inst $members {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set route [clock_route $inst]
            dict set routes $route 1
            lassign $route port
            set chain [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : -1}]
            if {$port eq "" || ![dict exists $first_chain $port]
                || $chain < [lindex [dict get $first_chain $port] 0] || $chain > [lindex [dict get $first_chain $port] 1]} {
                lappend off_chain "[$inst getName] in chain $chain"
            }
        }
        if {[dict size $routes] != 1} {
            lappend unclocked "c$index on [dict size $routes] clocks"
            continue
        }
        lassign [dict keys $routes] route
        lassign $route port gates
        if {$gates eq [list $root_gate_name] && $port eq "core_clk"} {
            dict lappend by_clock gated c$index
        } elseif {[llength $gates] == 0 && $port ne ""} {
            dict lappend by_clock $port c$index
        } else {
            lappend unclocked "c$index on $port through [llength $gates] gates"
        }
    }
    set misplaced {}
    set wanted_free 0
    foreach {port entry} $spare_clock_clusters {
        lassign $entry pattern count
        incr wanted_free $count
        set members [expr {[dict exists $by_clock $port] ? [dict get $by_clock $port] : {}}]
        set median [unit_median $pattern]
        foreach name $members {
            set centre [dict get $centres [string range $name 1 end]]
            if {$median eq "" || hypot([lindex $centre 0] - [lindex $median 0], [lindex $centre 1] - [lindex $median 1]) > $spare_pitch} {
                lappend misplaced "$name on $port"
            }
        }
        if {[llength $members] != $count} {
            lappend misplaced "[llength $members] clusters on free $port, not $count"
        }
    }
    set gated [expr {[dict exists $by_clock gated] ? [llength [dict get $by_clock gated]] : 0}]
    set summary {}
    dict for {clock members} $by_clock {
        lappend summary "$clock [llength $members]"
    }
    check spare_clocks [expr {[llength $unclocked] == 0 && [llength $misplaced] == 0 && $gated == [dict size $clusters] - $wanted_free}] \
        "clusters by clock: [join $summary {, }]; [llength $unclocked] on no single allowed clock [lrange $unclocked 0 2], [llength $misplaced] off their unit [lrange $misplaced 0 2]"
    check spare_chains [expr {[llength $off_chain] == 0}] "[llength $off_chain] spare flops outside their clock's chains [lrange $off_chain 0 2]"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
