source flow/load.tcl
source flow/figures.tcl
source flow/parasitics.tcl
set reports $::env(REPORT_DIR)

# DETAILED ROUTE
# The router cures antenna faults only once its markers are gone. Where
# markers or faults stay, diodes go in and the router takes another round.
set round 0
while {1} {
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
    detailed_route -check_only -output_drc $reports/route_drc_check.rpt
    set channel [open $reports/route_drc_check.rpt]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^\s*violation type} $text]
    set antennas [check_antennas -report_file $reports/route_antennas.txt]
    puts "route round $round: $markers markers, $antennas nets over the antenna rules"
    if {($markers == 0 && $antennas == 0) || $round == $::env(DRT_ROUNDS)} break
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement

    # The nets at the markers lose their wires and are routed afresh.
    global_route -start_incremental
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    incr round
}
puts "figures: route drc $markers antennas $antennas"

# The router's patches are lost in extraction, so the database is written
# ahead of it.
write_db $::env(DB_OUT)

# REPORTS
set spef [file rootname $::env(DB_OUT)]
write_corner_parasitics $spef $::env(CORNERS)
read_corner_parasitics $spef
set timing $reports/route_timing.txt
close [open $timing w]
report_figures route $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay max -digits 3 >> $timing
report_checks -path_delay min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
