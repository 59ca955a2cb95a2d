source flow/load.tcl
source flow/figures.tcl
source flow/ports.tcl
source flow/parasitics.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# The wires of the routed design time the repair.
read_corner_parasitics $::env(SPEF_BASE)
close [open $reports/eco_timing.txt w]
report_figures eco_before $reports/eco_timing.txt

# Cell, size and place of every pin of a net, to find the nets that the
# repair touches.
proc net_state {net} {
    set state {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    return [lsort $state]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_state $net]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(GRT_HOLD_MARGIN)
restore_port_buffers
repair_timing -setup -sequence size -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed cell, size or place loses its wires and is
# routed again; new nets have none yet.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "figures: eco touched_nets $touched"
global_route -end_incremental

# DETAILED ROUTE
# As in the routing stage: diodes and another round where markers or
# antenna faults stay.
set round 0
while {1} {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
    detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
    set channel [open $reports/eco_drc_check.rpt]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^\s*violation type} $text]
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
    puts "eco round $round: $markers markers, $antennas nets over the antenna rules"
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
puts "figures: eco drc $markers antennas $antennas"
write_db $::env(DB_OUT)

# REPORTS
set spef [file rootname $::env(DB_OUT)]
write_corner_parasitics $spef $::env(CORNERS)
read_corner_parasitics $spef
set timing $reports/eco_timing.txt
report_figures eco $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
