# SPARE CELLS
# Clusters stand fixed from here on, so the incremental placement works around them, and their
# flops are stitched with the rest.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [expr {round($row_height * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set dense_pitch [expr {round($spare_dense_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# CLUSTER LAYOUT
# The mix is laid out once, in rows of about equal width, cells abutting from the west.
set cluster_cells {}
foreach {kind entry} $spare_mix {
    lassign $entry master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![string match *_ASAP7_75t_L $master_name]} {
        error "spares: $master_name is no LVT cell of the kit"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list $kind$index $master]
    }
}
set tie_master [$db findMaster $spare_tie]
lappend cluster_cells [list tie $tie_master]

set total_width 0
foreach cell $cluster_cells {
    incr total_width [[lindex $cell 1] getWidth]
}
set row_limit [expr {int(ceil(double($total_width) / $spare_rows))}]
set layout {}
set row 0
set offset 0
set row_widths {}
foreach cell $cluster_cells {
    set width [[lindex $cell 1] getWidth]
    if {$offset > 0 && $offset + $width > $row_limit && $row < $spare_rows - 1} {
        lappend row_widths $offset
        incr row
        set offset 0
    }
    lappend layout [list {*}$cell $row $offset]
    incr offset $width
}
lappend row_widths $offset
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$spare_rows * $row_step}]

# FREE SPACE
# Rows by their lower edge, and what a cluster may not touch: macros and the keep-out with the
# halo around them, and fixed cells such as taps.
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient]]
}
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# The rows of a cluster whose west edge is near x and whose lowest row is at y, each start on its
# own row's site grid, or an empty list where it does not fit.
proc cluster_rows {x y nearby} {
    global rows_at row_step site_width spare_rows row_widths
    set placed {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        set row_y [expr {$y + $row * $row_step}]
        if {![dict exists $rows_at $row_y]} {
            return {}
        }
        set width [lindex $row_widths $row]
        set found 0
        foreach segment [dict get $rows_at $row_y] {
            lassign $segment low high origin orientation
            set start [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
            if {$start >= $low && $start + $width <= $high
                && ![overlaps $nearby $start $row_y [expr {$start + $width}] [expr {$row_y + $row_step}]]} {
                lappend placed [list $start $row_y $orientation]
                set found 1
                break
            }
        }
        if {!$found} {
            return {}
        }
    }
    return $placed
}

# Offsets of the cluster's centre from its grid point, nearest first, within the reach.
set offsets {}
set x_steps [expr {$reach / $site_width}]
set y_steps [expr {$reach / $row_step}]
for {set dx -$x_steps} {$dx <= $x_steps} {incr dx} {
    for {set dy -$y_steps} {$dy <= $y_steps} {incr dy} {
        set distance [expr {hypot($dx * $site_width, $dy * $row_step)}]
        if {$distance <= $reach} {
            lappend offsets [list $distance [expr {$dx * $site_width}] [expr {$dy * $row_step}]]
        }
    }
}
set offsets [lsort -real -index 0 $offsets]

set core [$block getCoreArea]
proc fit_cluster {point} {
    global offsets obstacles cluster_width cluster_height row_step core reach
    lassign $point px py
    set margin [expr {$reach + $cluster_width}]
    set nearby {}
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$x2 > $px - $margin && $x1 < $px + $margin && $y2 > $py - $margin && $y1 < $py + $margin} {
            lappend nearby $box
        }
    }
    set base_y [expr {[$core yMin] + round(double($py - $cluster_height / 2 - [$core yMin]) / $row_step) * $row_step}]
    foreach offset $offsets {
        lassign $offset -> dx dy
        set placed [cluster_rows [expr {$px - $cluster_width / 2 + $dx}] [expr {$base_y + $dy}] $nearby]
        if {[llength $placed]} {
            return $placed
        }
    }
    return {}
}

proc claim {placed} {
    global obstacles row_widths row_step
    foreach start $placed width $row_widths {
        lassign $start x y
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_step}]]
    }
}

# BASE GRID
# One cluster at each grid point where a cluster fits within the reach.
set clusters {}
set used {}
for {set px [expr {$pitch / 2}]} {$px < [$core xMax]} {incr px $pitch} {
    for {set py [expr {$pitch / 2}]} {$py < [$core yMax]} {incr py $pitch} {
        set placed [fit_cluster [list $px $py]]
        if {[llength $placed]} {
            claim $placed
            lappend clusters [list $px $py base $placed]
            dict set used "$px $py" 1
        }
    }
}
set base_clusters [llength $clusters]

# DENSE GRID
# The finer grid holds the base grid's points. Each control unit gets its clusters at the free points
# nearest the median of its named cells, where the first placement has put them.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc unit_median {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no cell matches the control unit $pattern"
    }
    return [list [median $xs] [median $ys]]
}

# A unit of fewer cells than a cluster holds follows its drivers and loads in the timing-driven
# placement, so its clusters go nearest the mean of its cells and of the cells on their data pins.
proc unit_point {pattern limit} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] >= $limit} {
        return [unit_median $pattern]
    }
    set points {}
    set seen {}
    foreach inst $insts {
        lappend points [$inst getLocation]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[string match $pattern [$neighbour getName]] || [[$other getMTerm] getName] in {CLK SE SI} ||
                    [dict exists $seen [$neighbour getName]]} {
                    continue
                }
                dict set seen [$neighbour getName] 1
                lappend points [$neighbour getLocation]
            }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set unit_medians {}
foreach {pattern count} $spare_dense_units {
    lassign [unit_point $pattern [expr {[llength $cluster_cells] - 1}]] ux uy
    dict set unit_medians $pattern [list $ux $uy]
    set candidates {}
    for {set px $dense_pitch} {$px < [$core xMax]} {incr px $dense_pitch} {
        for {set py $dense_pitch} {$py < [$core yMax]} {incr py $dense_pitch} {
            if {![dict exists $used "$px $py"]} {
                lappend candidates [list [expr {hypot($px - $ux, $py - $uy)}] $px $py]
            }
        }
    }
    set added 0
    foreach candidate [lsort -real -index 0 $candidates] {
        if {$added == $count} break
        lassign $candidate -> px py
        set placed [fit_cluster [list $px $py]]
        if {[llength $placed]} {
            claim $placed
            lappend clusters [list $px $py $pattern $placed]
            dict set used "$px $py" 1
            incr added
        }
    }
    puts [format "spares: %d clusters for %s, cells at (%.1f, %.1f) um" $added $pattern \
              [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]
}
if {[llength $clusters] != $spare_clusters} {
    error "spares: [llength $clusters] clusters fit ($base_clusters on the base grid), not $spare_clusters"
}

# Clusters are numbered from south to north, then west to east.
set clusters [lsort -command {apply {{a b} {
    set dy [expr {[lindex $a 1] - [lindex $b 1]}]
    expr {$dy != 0 ? $dy : [lindex $a 0] - [lindex $b 0]}
}}} $clusters]

# CLOCKS
# Clusters nearest a unit on a clock of its own take that clock; the rest shift behind the root gate.
set gated_clock [[[$block findInst $root_gate_name] findITerm GCLK] getNet]
set cluster_clock {}
foreach {port entry} $spare_clock_clusters {
    lassign $entry pattern count
    lassign [unit_median $pattern] ux uy
    set ranked {}
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        if {[dict exists $cluster_clock $index]} continue
        lassign [lindex $clusters $index] px py
        lappend ranked [list [expr {hypot($px - $ux, $py - $uy)}] $index]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        dict set cluster_clock [lindex $entry 1] [[$block findBTerm $port] getNet]
    }
}

# CELLS
set spare_count 0
for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] px py origin placed
    set prefix [format spare_c%02d $index]
    set clock [expr {[dict exists $cluster_clock $index] ? [dict get $cluster_clock $index] : $gated_clock}]
    set low [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    foreach cell $layout {
        lassign $cell name master row offset
        lassign [lindex $placed $row] x y orientation
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orientation
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        incr spare_count
    }
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $spare_tie} {
            [$inst findITerm L] connect $low
        } elseif {[string match SDF* $master_name]} {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $clock
            # Stitching follows each flop's QN net.
            [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }

    # Repair and sizing must leave the gates and the tie as placed. The flops stay free, since the
    # tree builder reconnects their clock pins and cannot do so on a dont_touch cell.
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    puts [format "spares: %s at (%.2f, %.2f) um for %s, flops on %s" $prefix \
              [expr {double([lindex $placed 0 0] + $cluster_width / 2) / $dbu}] \
              [expr {double([lindex $placed 0 1] + $cluster_height / 2) / $dbu}] $origin [$clock getName]]
}
puts "spares: [llength $clusters] clusters ($base_clusters on the base grid), $spare_count cells"
