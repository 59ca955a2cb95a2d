# DESIGN
# A stage reads the checkpoint of the stage before it; the floorplan starts
# from the netlist.
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}
# After placement every stage times the slow and the fast corner at once,
# each from its own libraries.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIB_FILES_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
if {![info exists ::env(DB_IN)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
}

# CONSTRAINTS
# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints find once this is set.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}

# OUTPUT MARGIN
# A level's own timing takes an output's budget from the mean clock
# arrival of the registers that it sees. At the top these are the top
# region's alone, later than the whole block's mean that flat timing and
# the chip take, so repair times the named outputs with a larger budget.
# At the fast corner the whole block's mean can come later than the top
# region's instead, so hold on the same outputs is repaired to a margin,
# given as a negative minimum output delay.
if {[info exists ::env(OUTPUT_MARGIN)] && [llength $::env(OUTPUT_MARGIN)] == 4} {
    lassign $::env(OUTPUT_MARGIN) pattern clock budget hold_budget
    if {![llength [info commands at_mean_arrival]]} {
        source /opt/signoff/sdc.tcl
    }
    set margin_ports [get_ports -filter "direction == output" $pattern]
    set_output_delay {*}[at_mean_arrival $clock] -max $budget $margin_ports
    set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$hold_budget}] $margin_ports
}
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(DB_IN)]} {
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
}
