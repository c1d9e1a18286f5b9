set platform $::env(PLATFORM_DIR)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# LIBRARIES
# SS corner, LVT first for the units and the flops, SLVT for late paths, macros last.
set cell_groups {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                 SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib}
foreach threshold {LVT SLVT} {
    foreach group $cell_groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * $threshold] $group]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Scan swaps need a twin with QN for every flop, and the smallest cells have poor pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_tie_cells -per_port

# DESIGN
read_slang -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates are instantiated in a wrapper. Keep every one, the always-open coarse gates included.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
