# Setup and hold of each corner, one line a corner for the run record.
proc report_figures {stage file} {
    set out [open $file a]
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        }
        set line [format "figures: %s %s setup_slack %.3f setup_tns %.2f hold_slack %.3f hold_tns %.2f" \
            $stage [$scene name] {*}$values]
        puts $line
        puts $out $line
    }
    close $out
}
