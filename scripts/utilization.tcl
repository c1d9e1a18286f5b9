source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef
read_def $::env(UTILIZATION_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# DESIGN AREA
# The sum of every instance's area, as the resizer's figure counts it. With scan twins, each flop
# counts as the flop that the scan stage swaps in after the floorplan.
proc design_area {block scan_twins} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$scan_twins} {
            set twin [$::db findMaster [regsub {^DFF([HL])QNx} [$master getName] {SDF\1x}]]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $area
}

# UTILIZATION
# The resizer divides by the core of the rows, which spans the whole die less its edge rows, keep-out
# included. Its own figure is printed beside ours so that a change in its method shows.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set tool_area [expr {[rsz::design_area] * 1e12}]
set plain_area [design_area $block 0]
set twin_area [design_area $block 1]
puts "floorplan $::env(UTILIZATION_DEF)"
puts [format "resizer: design area %.1f um2, utilization %.2f%%" $tool_area [expr {100.0 * [rsz::utilization]}]]
puts [format "core %.1f um2, design area %.1f um2 as read, %.1f um2 with scan twins" $core_area $plain_area $twin_area]
if {abs($plain_area - $tool_area) > 0.5} {
    puts [format "FAIL starting_utilization: the design area %.1f um2 does not match the resizer's" $plain_area]
    exit 1
}

# RESULT
# The outline is frozen, so a changed netlist moves the figure. It is held to the placed bound of the
# floorplan rules, and its distance from the figure at freeze is reported.
set measured [expr {100.0 * $twin_area / $core_area}]
set target [expr {100.0 * $utilization}]
set bound 70.0
set verdict [expr {$measured <= $bound ? "PASS" : "FAIL"}]
puts [format "%s starting_utilization %.2f%% inside the frozen outline (%+.2f points from %.0f%% at freeze, bound %.0f%%)" \
          $verdict $measured [expr {$measured - $target}] $target $bound]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
