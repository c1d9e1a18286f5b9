set platform $::env(PLATFORM_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# LIBRARIES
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_tie_cells -per_port

# DESIGN
# The units stay as modules so that their cells can be counted one by one.
read_slang -top $::env(DESIGN) -G MAC_LANES=$::env(MAC_LANES) {*}$::env(RTL_FILES)
set_keep_hierarchy {stream_input covariance_set mac_array front_sequencer factor_unit whiten_unit
                    hypothesis_dispatch hypothesis_engine mi_mapper selector report_formatter
                    report_control register_port register_file sram_pair}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

report_cell_usage > $reports/unit_cells_$::env(MAC_LANES).txt
report_results > $reports/unit_results_$::env(MAC_LANES).txt
