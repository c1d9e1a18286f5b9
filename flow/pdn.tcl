source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and an M8 and M9 mesh whose M9 straps are the
# block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset [expr {$strap_pitch_m6 / 4}]
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east to west, so M7 straps join them. Default via arrays break the kit's
# cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# M5 straps across each macro join its M4 supply pins to the M6 straps above.
define_pdn_grid -macro -cells [list $wide_macro $narrow_macro] -name sram -halo {0 0}
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# DIE EDGE
# The core grid runs half a rail width past the die at the north and south edges, where the
# router reports its straps. Every strap is cut back to the die, and the M7 straps stop short of
# the north and south edges, where the pins on M7 stand.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_clearance [expr {round($m7_edge_clearance * [$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set outside {}
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set low [$die yMin]
            set high [$die yMax]
            if {[[$box getTechLayer] getName] eq "M7"} {
                set low [expr {$low + $pin_clearance}]
                set high [expr {$high - $pin_clearance}]
            }
            if {[$box yMin] < $low || [$box yMax] > $high || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
                lappend outside [list $box $low $high]
            }
        }
        foreach entry $outside {
            lassign $entry box low high
            odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
                [expr {max([$box yMin], $low)}] [expr {min([$box xMax], [$die xMax])}] \
                [expr {min([$box yMax], $high)}] [$box getWireShapeType]
            odb::dbSBox_destroy $box
        }
    }
}

# SUPPLY PINS
# pdngen gives each supply one pin with a shape wherever a strap or rail meets the edge, the SRAM
# straps on the south edge included. The block's supply pins are its M9 straps alone, each over its
# whole length, so that the level above feeds the block along every strap and not at the edge.
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        set shapes $straps
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        if {[llength $shapes] == 0} {
            error "pdn: $net has no M9 strap"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
        puts "pdn: $net has [llength $shapes] pin shapes on M9"
    }
}

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def
