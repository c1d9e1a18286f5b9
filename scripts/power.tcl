source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(POWER_CORNER)
set folder $::env(POWER_DIR)

# LIBRARIES
# Every threshold is read, so that cells swapped to RVT after routing are found too.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef

foreach threshold {LVT SLVT RVT} {
    foreach name [list AO_${threshold}_${corner}_nldm_211120.lib.gz INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
                      OA_${threshold}_${corner}_nldm_211120.lib.gz SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz \
                      SEQ_${threshold}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
# The SRAMs have a typical view only, which stands in at every corner.
read_liberty $platform/lib/NLDM/$wide_macro.lib
read_liberty $platform/lib/NLDM/$narrow_macro.lib

# DESIGN AND PARASITICS
# With a SPEF the netlist is read as simulated. Without one, the wires are estimated from the
# placement in the DEF.
if {$::env(POWER_SPEF) ne ""} {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(POWER_SPEF)
} else {
    read_def $::env(POWER_DEF)
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "POWER core_clk period [get_property [get_clocks core_clk] period]"

# WINDOWS
# Each dumped slice is read in turn. A later dump overrides every pin that an earlier one set,
# since both hold the same pins.
foreach vcd [lsort -dictionary [glob -directory $folder {load_[0-9]*.vcd} {idle_[0-9]*.vcd}]] {
    set slice [file rootname [file tail $vcd]]
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    report_activity_annotation > $folder/${corner}_$slice.annotation
    report_power -digits 6 -format json > $folder/${corner}_$slice.json
    puts "$corner $slice"
    puts [read [open $folder/${corner}_$slice.json]]
}
