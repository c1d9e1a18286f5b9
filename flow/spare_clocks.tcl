# FREE CORE_CLK CLUSTERS
# The wake logic is six flops, and the timing-driven placement can move them by more than a cluster
# pitch after the spares took their clocks. The clusters on the free core_clk are therefore chosen
# again nearest the median of the wake logic's final cells. Gated and free clusters both shift in
# core_clk's chains, so only the flops' clock pins change.
set block [ord::get_db_block]
set gated_net [[[$block findInst $root_gate_name] findITerm GCLK] getNet]
lassign [dict get $spare_clock_clusters core_clk] wake_pattern wake_count

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match $wake_pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] == 0} {
    error "spare clocks: no cell matches $wake_pattern"
}
set wake_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set wake_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

# Each cluster's flops, box and clock net.
set cluster_flops {}
set cluster_box {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d\d)_} [$inst getName] -> index]} continue
    set box [$inst getBBox]
    if {[dict exists $cluster_box $index]} {
        lassign [dict get $cluster_box $index] x1 y1 x2 y2
        dict set cluster_box $index [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set cluster_box $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend cluster_flops $index $inst
    }
}

set free_net ""
set ranked {}
dict for {index flops} $cluster_flops {
    set nets {}
    foreach flop $flops {
        dict set nets [[$flop findITerm CLK] getNet] 1
    }
    if {[dict size $nets] != 1} {
        error "spare clocks: cluster $index is on [dict size $nets] clocks"
    }
    set net [lindex [dict keys $nets] 0]
    if {$net ne $gated_net} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "spare clocks: cluster $index is on [$net getName], neither gated nor a clock port's net"
        }
        if {[[lindex $bterms 0] getName] ne "core_clk"} continue
        set free_net $net
    }
    lassign [dict get $cluster_box $index] x1 y1 x2 y2
    lappend ranked [list [expr {hypot(($x1 + $x2) / 2.0 - $wake_x, ($y1 + $y2) / 2.0 - $wake_y)}] $index]
}
if {$free_net eq ""} {
    error "spare clocks: no cluster on the free core_clk"
}

set dbu [$block getDbUnitsPerMicron]
set chosen {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$wake_count - 1}]] {
    lassign $entry distance index
    lappend chosen $index
    puts [format "spare clocks: spare_c%s on the free core_clk, %.1f um from the wake logic's median" \
              $index [expr {$distance / $dbu}]]
}
set moved 0
foreach entry $ranked {
    lassign $entry distance index
    set net [expr {$index in $chosen ? $free_net : $gated_net}]
    foreach flop [dict get $cluster_flops $index] {
        set pin [$flop findITerm CLK]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
            incr moved
        }
    }
}
puts "spare clocks: $moved flop clock pins moved"
