read_db $::env(DB_IN)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# No constraints are read, so that no net is left out as constant in one
# mode that switches in the other; the libraries set the file's units. The
# estimates come from the layer values alone and so serve every corner.
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)]} {
    error "estimate: no $::env(SPEF_OUT) written"
}
