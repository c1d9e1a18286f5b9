source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set tag [dict get {ss SS ff FF} $::env(PORT_CORNER)]

# The kit's timing groups on output pins and the unrelated clocks only warn.
suppress_msg 1212 1010

# ONE CORNER
# The SRAMs have a typical view only, which serves both corners as in the flow.
foreach threshold {LVT SLVT RVT} {
    foreach name [list AO_${threshold}_${tag}_nldm_211120.lib.gz INVBUF_${threshold}_${tag}_nldm_220122.lib.gz \
                      OA_${threshold}_${tag}_nldm_211120.lib.gz SIMPLE_${threshold}_${tag}_nldm_211120.lib.gz \
                      SEQ_${threshold}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/$wide_macro.lib
read_liberty $platform/lib/NLDM/$narrow_macro.lib

# ROUTED BLOCK
read_verilog $::env(PORT_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(PORT_SPEF)

# PORTS
# Clocks and the asynchronous resets have no setup or hold arc of their own.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc port_names {direction patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq $direction && $name ni $::clock_ports && $name ni $::asynchronous_inputs} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}
set inputs [port_names input {est_* rpt_* cfg_*}]
set outputs [port_names output {est_* rpt_* cfg_*}]

# CLOCK PORT DRIVE
# The SDC's driving cell adds its load-dependent delay on the port's net. That delay belongs to the
# level above, which times its own driver, so every figure starts at the cell that the port drives.
set drive {}
foreach name $clock_ports {
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "port_timing: clock port $name drives [llength $loads] cells, not one"
    }
    dict set drive $name late [get_property $loads arrival_max_rise]
    dict set drive $name early [get_property $loads arrival_min_rise]
    dict set drive $name slew_late [get_property [get_ports $name] slew_max_rise]
    dict set drive $name slew_early [get_property [get_ports $name] slew_min_rise]
}

proc clock_port {path_end} {
    set clock [$path_end target_clk]
    if {[[$path_end target_clk_edge] transition] ne "^"} {
        error "port_timing: [get_full_name [$path_end pin]] is timed on a falling edge"
    }
    return [get_full_name [get_property $clock sources]]
}

set output_file [open $::env(PORT_OUT) w]
puts $output_file "# corner $::env(PORT_CORNER), times in ps, slews in ps, loads in fF"
puts $output_file "left_out [lsort [concat $clock_ports $asynchronous_inputs]]"

# INPUT CONSTRAINTS
# Setup is the data delay less the capture clock's latency plus the register's setup time, and hold
# the clock latency less the data delay plus the hold time, as a Liberty constraint counts them.
foreach name $inputs {
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            set found 0
            foreach path_end [find_timing_paths -${transition}_from [get_ports $name] -path_delay $delay \
                                  -group_path_count 1 -endpoint_path_count 1] {
                if {![$path_end is_check]} continue
                set clock [clock_port $path_end]
                set points [get_property $path_end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
                set margin [expr {1e12 * [$path_end margin]}]
                if {$check eq "setup"} {
                    set latency [expr {1e12 * [$path_end target_clk_delay] - [dict get $drive $clock early]}]
                    set figure [expr {$data - $latency + $margin}]
                    set clock_slew [dict get $drive $clock slew_early]
                } else {
                    set latency [expr {1e12 * [$path_end target_clk_delay] - [dict get $drive $clock late]}]
                    set figure [expr {$latency - $data + $margin}]
                    set clock_slew [dict get $drive $clock slew_late]
                }
                set data_slew [get_property [get_ports $name] slew_${delay}_$transition]
                puts $output_file [format "%s %s %s %s %.3f clock_slew %.3f data_slew %.3f" \
                                       $name $check $transition $clock $figure $clock_slew $data_slew]
                set found 1
            }
            if {!$found} {
                puts $output_file "$name $check $transition none"
            }
        }
    }
}

# CLOCK TO OUTPUT
# The arrival at the port counts from the clock edge at the clock port, less that port's drive.
foreach name $outputs {
    set load [expr {1e15 * [sta::port_ext_pin_cap [get_ports $name] max]}]
    foreach transition {rise fall} {
        foreach {kind delay} {late max early min} {
            set found 0
            foreach path_end [find_timing_paths -${transition}_to [get_ports $name] -path_delay $delay \
                                  -group_path_count 1 -endpoint_path_count 1] {
                if {![$path_end is_output_delay]} continue
                set clock [clock_port $path_end]
                set points [get_property $path_end points]
                set figure [expr {[get_property [lindex $points end] arrival] - [dict get $drive $clock $kind]}]
                puts $output_file [format "%s %s %s %s %.3f clock_slew %.3f load %.3f" \
                                       $name $kind $transition $clock $figure [dict get $drive $clock slew_$kind] $load]
                set found 1
            }
            if {!$found} {
                puts $output_file "$name $kind $transition none"
            }
        }
    }
}
close $output_file
puts "port timing: [llength $inputs] inputs and [llength $outputs] outputs written to $::env(PORT_OUT)"
