# gatesyn script; make passes the design through the environment (tools/tools.mk)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech [lindex $::env(LEF_FILES) 0]
read_lef -library [lrange $::env(LEF_FILES) 1 end]

# Scan flops are swapped in after the floorplan, and the clock gates are
# instantiated by the RTL wrapper only.
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their names and polarity so that the equivalence check
# pairs them with the RTL, and constant or equal ones stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results
report_checks -path_count 5 -format end
write_cell_counts -netlist $out_dir/synth.v -top $design $out_dir/synth_cells.txt

# CELL COUNT
# Buffers are left out of the count: placement removes and rebuilds them.
set cells 0
set buffers 0
set macros 0
set counts [open $out_dir/synth_cells.txt]
foreach line [split [read $counts] \n] {
    if {[llength $line] != 3} continue
    lassign $line count area master
    if {![string is integer -strict $count] || $master eq "cells"} continue
    if {[string match sg13g2_buf_* $master]} {
        incr buffers $count
    } elseif {[string match sg13g2_* $master]} {
        incr cells $count
    } else {
        incr macros $count
    }
}
close $counts
set summary [open $out_dir/synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "macros $macros"
close $summary
puts "cells without buffers: $cells, buffers: $buffers, macros and blocks: $macros"
