set corner $::env(CORNER)

# CONSTRAINTS
# The views are written from the constraints without their driving cells,
# which the timing model would otherwise count into every arc.
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set ::env(SDC_FILE) $view_sdc

source flow/load.tcl

# TIMING VIEW
# One corner per session: with several corners loaded the fast view takes
# the slow clock-to-output and hides hold at the top. A finished partition
# is timed with its extracted wires and its clock tree.
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEW_LIB)

# LEF VIEW
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
