source flow/load.tcl
source flow/figures.tcl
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
# The kit's rules hold one model, so every corner's file carries the same
# wires, and the corners differ by their libraries.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
    write_spef $final/${level}_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $final/${level}_$corner.spef
}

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
