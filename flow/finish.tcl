source flow/load.tcl
source flow/figures.tcl
source flow/parasitics.tcl
set reports $::env(REPORT_DIR)
set final $::env(FINAL_DIR)
set level $::env(LEVEL)

# FILL
# Fill cells alone: the kit's decap cells break a Metal1 rule once the
# wires stand.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/finish_drc.rpt
set channel [open $reports/finish_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/finish_antennas.txt]
puts "figures: finish drc $markers antennas $antennas"

# DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $::env(DB_OUT)
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v

# PARASITICS
write_corner_parasitics $final/$level $::env(VIEW_CORNERS)
read_corner_parasitics $final/$level

# CLOCK ARRIVAL
# Mean core clock arrival at a sample of the level's registers, at each
# corner, for the level above to balance its tree against.
set registers [lmap pin [all_registers -clock [get_clocks $::env(CORE_CLOCK)] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
    expr {$master ne "NULL" && [$master isBlock] ? [continue] : $pin}
}]
set step [expr {max(1, [llength $registers] / 256)}]
set arrivals [open $final/${level}_clock.txt w]
foreach corner $::env(CORNERS) {
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 [lindex $registers $index]}
        if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "finish: no clock arrival at [get_full_name [lindex $registers $index]]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    puts $arrivals [format "%s %.4f" $corner [expr {$sum / $count}]]
}
close $arrivals

# REPORTS
set timing $reports/finish_timing.txt
close [open $timing w]
report_figures finish $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay max -digits 3 >> $timing
report_checks -path_delay min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
report_design_area > $reports/finish_area.txt
report_cell_usage > $reports/finish_cells.txt
