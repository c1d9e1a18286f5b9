source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops are counted as the scan twins that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^DFF([HL])QNx} [$master getName] {SDF\1x}]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# STORE MACROS
# Factor and Gram pairs stand on the south edge, the Gram pair against the keep-out and the factor
# pair back to back with it. The left macro of a pair is mirrored so that both face the channel
# that holds the wrapper registers.
proc store_macros {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 2} {
        error "floorplan: expected two $master macros matching $pattern, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

# OUTLINE
# The outline is frozen with the RTL. Utilization is counted as the resizer counts it, taps included,
# over the rows' bounding box, which is the die less its two edge rows and holds the keep-out.
set width $die_width
set height $die_height
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site

# EDGE ROWS
# The rails of the first and last rows would lie half outside the die, and the grid's vias and
# straps with them.
set die_top [expr {round($height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $die_top} {
        odb::dbRow_destroy $row
    }
}

# KEEP-OUT
# The south-east square is left for the modem's process monitor and thermal sensor, whose
# sense lines need M1 to M4. It gets no rows, no cells and no routing on those layers.
set keepout [expr {ceil($height * $keepout_share / $floorplan_grid) * $floorplan_grid}]
set keepout_west [expr {$width - $keepout}]
set keepout_box [list [expr {round($keepout_west * $dbu)}] 0 [expr {round($width * $dbu)}] [expr {round($keepout * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}
# Rows stop one row short of the keep-out, since a rail on its edge would be cut by the blockage.
set row_top [expr {[lindex $keepout_box 3] + round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set sites [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [[$row getSite] getWidth]}]
    set site_master [$row getSite]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master {*}$origin $orientation HORIZONTAL $sites [$site_master getWidth]
}

# MACROS
set wide [$db findMaster $wide_macro]
set wide_width [expr {double([$wide getWidth]) / $dbu}]
set gram_right_x [expr {$keepout_west - $wide_width}]
set gram_left_x [expr {$gram_right_x - $macro_channel - $wide_width}]
set factor_right_x [expr {$gram_left_x - $wide_width}]
set factor_left_x [expr {$factor_right_x - $macro_channel - $wide_width}]
lassign [store_macros $block $wide_macro *gram_store*] gram_left gram_right
lassign [store_macros $block $wide_macro *factor_store*] factor_left factor_right
place_macro -macro_name $factor_left -location [list $factor_left_x 0] -orientation MY -exact
place_macro -macro_name $factor_right -location [list $factor_right_x 0] -orientation R0 -exact
place_macro -macro_name $gram_left -location [list $gram_left_x 0] -orientation MY -exact
place_macro -macro_name $gram_right -location [list $gram_right_x 0] -orientation R0 -exact

# The metric pair is stacked on the east edge above the keep-out, its pins facing west. Each
# macro's lowest pin lies 48 nm above its edge, within the wide-metal spacing (72 nm) of the
# keep-out's blockage or of the macro below, and two M4 blockages need that spacing between
# them. Each macro therefore stands two grid steps (96 nm) above what lies below it.
set narrow [$db findMaster $narrow_macro]
set narrow_width [expr {double([$narrow getWidth]) / $dbu}]
set narrow_height [expr {double([$narrow getHeight]) / $dbu}]
set metric_gap [expr {2 * $floorplan_grid}]
set metric_lower_y [expr {$keepout + $metric_gap}]
set metric_upper_y [expr {$metric_lower_y + $narrow_height + $metric_gap}]
lassign [store_macros $block $narrow_macro *metric_store*] metric_lower metric_upper
place_macro -macro_name $metric_lower -location [list [expr {$width - $narrow_width}] $metric_lower_y] -orientation R0 -exact
place_macro -macro_name $metric_upper -location [list [expr {$width - $narrow_width}] $metric_upper_y] -orientation R0 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set rows_area [expr {$width * ($height - 2 * $row_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
          $cell_area $macro_area $tap_area $width $height \
          [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $rows_area}]]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
    make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# PINS
# The pins stand where release 1.1 placed them, est_ and scan_ on the west edge, cfg_, the clocks
# and resets and rpt_ on the north edge, so that the abstract and the floorplan of the level above
# stay as they are. Each shape is drawn as the release's database holds it.
proc pin_shape {name layer x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name for its pin"
    }
    set units [$block getDbUnitsPerMicron]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    $bpin setPlacementStatus PLACED
}
source [file join [file dirname [info script]] pins.tcl]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
