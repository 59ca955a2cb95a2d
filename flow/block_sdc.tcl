# DESIGN
read_db $::env(DB_IN)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}
source flow/parasitics.tcl
read_corner_parasitics $::env(SPEF_BASE)

# CONSTRAINTS
# The wires are read first, so that each port budget takes the reference
# register that the extracted clock tree gives, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set written $::env(SDC_OUT).tmp
write_sdc -digits 4 $written

# The driving cells are written with the library of the first corner, which
# a session of another corner does not have, so the library is taken out
# and the cell found in whatever library is loaded.
set source [open $written]
set target [open $::env(SDC_OUT) w]
while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} {
        regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    }
    puts $target $line
}
close $source
close $target
file delete $written
