set platform $::env(PLATFORM_DIR)
set limit 92.0

# The kit's libraries warn of timing groups on output pins, which no check here reads.
suppress_msg 1212

# LIBRARIES
foreach threshold {LVT SLVT RVT} {
    foreach name [list AO_${threshold}_SS_nldm_211120.lib.gz INVBUF_${threshold}_SS_nldm_220122.lib.gz \
                      OA_${threshold}_SS_nldm_211120.lib.gz SIMPLE_${threshold}_SS_nldm_211120.lib.gz \
                      SEQ_${threshold}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# CLOCK SOURCE OF A PIN
# Walks back from a clock pin through buffers and inverters. The answer is "gate" when the walk ends
# on the GCLK pin of an ICG cell, else the pin, port or net where it stopped.
proc clock_source {pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return "unconnected [get_full_name $pin]"
        }
        if {[info exists ::source_of([get_full_name $net])]} {
            return $::source_of([get_full_name $net])
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            set ports [get_ports -quiet -of_objects $net]
            set source [expr {[llength $ports] ? "port [get_full_name [lindex $ports 0]]" : "net [get_full_name $net]"}]
            set ::source_of([get_full_name $net]) $source
            return $source
        }
        set driver [lindex $drivers 0]
        set instance [get_cells -of_objects $driver]
        set cell [get_lib_cells -of_objects $instance]
        if {[string match ICG* [get_name $cell]] && [get_property $driver lib_pin_name] eq "GCLK"} {
            set ::source_of([get_full_name $net]) gate
            return gate
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            set source "cell [get_name $cell]"
            set ::source_of([get_full_name $net]) $source
            return $source
        }
        set pin [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
    }
}

# FLOPS
# Every edge-triggered register counts, the SRAMs aside.
set gated 0
set flops 0
array set ungated {}
array set ungated_units {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_name [get_lib_cells -of_objects [get_cells -of_objects $clock_pin]]]]} {
        continue
    }
    incr flops
    set source [clock_source $clock_pin]
    if {$source eq "gate"} {
        incr gated
    } else {
        incr ungated($source)
        set name [get_full_name [get_cells -of_objects $clock_pin]]
        set path [lrange [split [string trimleft $name \\] .] 0 end-1]
        incr ungated_units([join [lrange [expr {[llength $path] ? $path : "top"}] 0 1] .])
    }
}

if {$flops == 0} {
    puts "FAIL gating_share: no flops found in $::env(NETLIST)"
    exit 1
}

# RESULT
puts "netlist $::env(NETLIST)"
foreach source [lsort [array names ungated]] {
    puts [format "ungated %6d flops, clock from %s" $ungated($source) $source]
}
foreach unit [lsort [array names ungated_units]] {
    puts [format "ungated %6d flops in %s" $ungated_units($unit) $unit]
}
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "%s gating_share %.2f%% (%d of %d flops behind a clock gate, limit %.0f%%)" $verdict $share $gated $flops $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
