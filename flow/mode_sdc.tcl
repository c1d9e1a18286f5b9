source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The driving cells are written with the library of the first corner read. Without the library
# name the constraints load at any corner.
set written $::env(MODE_SDC).written
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
set count [regsub -all -- {-library \S+ } $text {} text]
set channel [open $::env(MODE_SDC) w]
puts -nonewline $channel $text
close $channel
file delete $written
puts "mode sdc: $::env(MODE_SDC) from $::env(SDC_FILE), library named on $count lines removed"
