source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set lef $::env(RESULTS_DIR)/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

# KEEP-OUT
# The abstract obstructs every layer over the whole die. The south-east square is cut out of the
# device layers and M1 to M4, since the modem places its process monitor and thermal sensor there
# and routes their sense lines on those layers. The straps above M4 cross it and stay obstructed.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set keepout ""
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
}
if {$keepout eq ""} {
    error "abstract: no placement blockage over the keep-out"
}
set die [$block getDieArea]
foreach name {die_x0 die_y0 die_x1 die_y1 cut_x0 cut_y1} value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                                                                  [$keepout xMin] [$keepout yMax]] {
    set $name [format %g [expr {$value / $dbu}]]
}
if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} {
    error "abstract: the keep-out is not at the south-east corner"
}

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set cut_layers [concat {LVTN LVTP RVTN RVTP SLVTN SLVTP} $keepout_layers]
set whole [format "RECT  %s %s %s %s ;" $die_x0 $die_y0 $die_x1 $die_y1]
set output {}
set layer ""
set cuts 0
foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend output $line
        continue
    }
    if {$layer in $cut_layers && [string trim $line] eq $whole} {
        lappend output [format "     RECT  %s %s %s %s ;" $die_x0 $die_y0 $cut_x0 $die_y1]
        lappend output [format "     RECT  %s %s %s %s ;" $cut_x0 $cut_y1 $die_x1 $die_y1]
        incr cuts
        continue
    }
    lappend output $line
}
if {$cuts != [llength $cut_layers]} {
    error "abstract: the keep-out was cut from $cuts of [llength $cut_layers] layers"
}
set channel [open $lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract: keep-out ($cut_x0 $die_y0 $die_x1 $cut_y1) cut from [join $cut_layers {, }]"
