source flow/load.tcl
source flow/macro_clock.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)

# PORT BUFFERS
# An input that runs straight into a partition keeps no buffer at the top:
# the partition has its own at its pin, and no rows lie beside the top's
# pin above the partition.
buffer_ports
set block [ord::get_db_block]
set straight {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL"} continue
    set into_blocks [lmap iterm [$output getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}
    }]
    if {[llength $into_blocks] == [llength [$output getITerms]] - 1} {
        lappend straight [$buffer getName]
    }
}
if {[llength $straight]} {
    remove_buffers {*}$straight
}
puts "port buffers left out before partitions: [llength $straight]"

# GLOBAL PLACEMENT
# The clock and scan enable nets reach every partition, and with the
# partitions' pins on them they drew the top's registers kilometres east.
# Those pins are taken off the wide nets while the cells are spread and put
# back before repair.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] <= 64} continue
        lappend detached $iterm $net
    }
}
foreach {iterm net} $detached {
    $iterm disconnect
}
puts "block pins off wide nets during global placement: [expr {[llength $detached] / 2}]"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach {iterm net} $detached {
    $iterm connect $net
}

# REPAIR
# The clocks are still ideal, so only setup is repaired here; hold waits
# for the tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# DETAILED PLACEMENT
# Legalizing can move a driver that repair sized for its first place far
# from its loads (an SRAM input lost 0.5 ns so), so repair runs once more
# on the legal places.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/place_timing.txt
report_checks -path_delay max -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
