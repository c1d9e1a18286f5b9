source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS AS READ
# Port delays are measured from the mean clock arrival on the extracted tree. The SDC sets loads,
# which are timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
write_sdc $::env(RESULTS_DIR)/6_final.sdc

report_stage 6_final
