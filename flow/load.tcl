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
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {![info exists ::env(DB_IN)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DB_IN)]} {
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
}
