source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/2_2_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# The port behind a net, followed back through buffers, inverters and clock gates.
proc source_of {net} {
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return [list port $port]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return [list none ""]
}

# SCAN SWAP
# Every flop becomes its scan twin. ASAP7's SDFH and SDFL have only QN, like the flops they
# replace, so the chains invert at each stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge size flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDF* $master]} {
            error "scan: $master at [$inst getName] has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set twin [$db findMaster SDF${edge}x${size}${flavour}]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan twins"

# FIRST PLACEMENT
global_placement -density $place_density
source [file join [file dirname [info script]] spares.tcl]

# DOMAINS
# A flop belongs to the clock port behind its clock pin. A flop whose data comes from an
# asynchronous input or from another domain is a synchronizer's first stage.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port" || ![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from no chain's clock"
    }
    dict lappend flops $clock $inst
}
set first_stages {}
dict for {clock members} $flops {
    foreach inst $members {
        lassign [source_of [[$inst findITerm D] getNet]] kind origin
        if {$kind eq "port" && $origin in $asynchronous_inputs} {
            dict set first_stages $inst 1
        } elseif {$kind eq "inst" && [string match SDF* [[$origin getMaster] getName]]} {
            lassign [source_of [[$origin findITerm CLK] getNet]] -> origin_clock
            if {$origin_clock ne $clock} {
                dict set first_stages $inst 1
            }
        }
    }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# CHAINS
# Each clock's flops are cut into vertical bands of equal count, one chain a band from west to
# east, and each band is stitched from south to north.
set chain 0
set chain_members {}
dict for {clock count} $scan_chains {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $flops $clock]]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set ordered [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
        }}} [lrange $members $first $last]]
        # A first stage may feed only its second stage, so it never drives a scan output.
        while {[dict exists $first_stages [lindex $ordered end]]} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        }
        dict set chain_members $chain $ordered
        incr chain
    }
}

foreach {chain members} $chain_members {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low. A gate on scan_en keeps it low outside shift, so the pin
    # stays quiet in the functional mode and is known after reset, though the last flop has no reset.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
    # A buffer drives the pin, as at every other output.
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
    set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    puts "scan: chain $chain holds [llength $members] flops"
}

# SCAN ENABLE TREE
# Leaf buffers drive nearby groups of scan enable pins, and trunk buffers drive the leaves.
proc build_tree_level {block loads fanout master prefix} {
    set columns [expr {max(1, int(ceil(sqrt(double([llength $loads]) / $fanout))))}]
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
    set drivers {}
    set index 0
    for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
        set column [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
        }}} [lrange $by_x $start [expr {$start + $per_column - 1}]]]
        for {set group 0} {$group < [llength $column]} {incr group $fanout} {
            set members [lrange $column $group [expr {$group + $fanout - 1}]]
            set buffer [odb::dbInst_create $block $master ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_net$index]
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
                lassign [$iterm getAvgXY] -> x y
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            lappend drivers [$buffer findITerm A]
            incr index
        }
    }
    return $drivers
}

set loads {}
foreach iterm [$scan_enable getITerms] {
    lappend loads $iterm
}
set loads [build_tree_level $block $loads $scan_leaf_fanout [$db findMaster $scan_buffer] scan_en_leaf]
set level 0
while {[llength $loads] > $scan_trunk_fanout} {
    set loads [build_tree_level $block $loads $scan_trunk_fanout [$db findMaster $scan_buffer] scan_en_trunk$level]
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_enable
}

# Repair must keep the tree as built.
foreach inst [$block getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(RESULTS_DIR)/3_1_scan.odb
write_def $::env(RESULTS_DIR)/3_1_scan.def
