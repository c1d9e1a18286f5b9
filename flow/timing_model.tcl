source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the driving cell into every arc from a port, so its lines are left out.
set corner $::env(MODEL_CORNER)
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set model_sdc $::env(RESULTS_DIR)/$::env(DESIGN)_$corner.sdc
set target [open $model_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target

# TIMER SETTINGS
# The make include may name a script with the layout tool's own settings for this session, so that
# the model times the cells as sign-off's timer does.
if {[info exists ::env(MODEL_HOOK)] && $::env(MODEL_HOOK) ne ""} {
    source $::env(MODEL_HOOK)
}

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $::env(RESULTS_DIR)/$::env(DESIGN)_$corner.lib
