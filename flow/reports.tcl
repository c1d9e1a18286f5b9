# Slack, clocks, limits and area of a stage, at each corner loaded.
proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    file mkdir $reports

    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
            > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            > $reports/${stage}_hold_$corner.txt
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
                  [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
                  [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
                  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }

    report_clock_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt
    report_design_area
    set file [open $reports/${stage}_electrical.txt]
    set text [read $file]
    close $file
    puts "$stage: [regexp -all {VIOLATED} $text] slew, capacitance and fanout violations"
}
