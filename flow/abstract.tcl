source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN).lef
