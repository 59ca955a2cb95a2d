source flow/load.tcl
source flow/figures.tcl
source flow/ports.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CAPACITY
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Over the top's SRAMs only TopMetal1 runs north to south, between the
# supply straps. Wires there left 43 to 105 faults around TopVia1 that
# detailed routing could not clear, so that layer keeps a fraction of its
# capacity over them and the rest goes round.
foreach {layer adjustment} $::env(GRT_MACRO_ADJUST) {
    foreach inst [$block getInsts] {
        if {![string match $::env(EARLY_CLOCK_MASTERS) [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer $layer -adjustment $adjustment
    }
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR
# Estimates from the routes read worse than the extraction to come, and
# repair here is slow, so it aims at a small margin only.
estimate_parasitics -global_routing
close [open $reports/grt_timing.txt w]
report_figures grt_before_repair $reports/grt_timing.txt
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(GRT_SETUP_MARGIN) -hold_margin $::env(GRT_HOLD_MARGIN)
restore_port_buffers
repair_timing -setup -sequence size -setup_margin $::env(GRT_SETUP_MARGIN)
if {$::env(LEVEL) eq $::env(PARTITION)} {
    return_input_buffers
}
detailed_placement
global_route -end_incremental

# PARTITION PIN DIODES
# A partition's inside reaches the top's antenna check only through the
# figures of its abstract. A diode stands by each partition input and by
# each gate that a partition drives, where a row lies near enough; the
# rest are counted. They go in after repair, whose new buffers would otherwise part
# a diode from its pin.
global_route -start_incremental
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}
}] 0]
set placed_diodes 0
set diodes {}
set skipped_diodes 0
set reach [expr {round($::env(DIODE_REACH_UM) * $dbu)}]
set rows [$block getRows]
# The north band's soft blockage only keeps global placement out, and a
# diode may stand there. Counted as blocked, it left the drivers of two
# chain nets in the band without diodes, and sign-off found their Metal4
# legs along the channels over the antenna rule (ratios 845 and 311).
# Diodes under every soft blockage crowded the top's SRAM channels past
# what global routing could carry.
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}
set blocked [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    expr {$partition_top > 0 && [$blockage isSoft] && [$box yMin] >= $partition_top ? [continue] : $box}
}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match $::env(EARLY_CLOCK_MASTERS) [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            # Where no row lies by the pin, the diode stands by the net's
            # driver, to which the wire joins the pin on its own layers.
            set spots [list $iterm]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
                lappend spots $driver
            }
        } elseif {[$iterm isOutputSignal]} {
            set spots [lmap load [$net getITerms] {
                expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}
            }]
        } else {
            continue
        }
        set done 0
        foreach spot $spots {
            if {$done && [$iterm isInputSignal]} break
            lassign [$spot getAvgXY] found x y
            # The nearest point of a row within reach that no placement
            # blockage covers.
            set spot_xy {}
            foreach row $rows {
                set box [$row getBBox]
                set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
                set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
                if {abs($near_x - $x) > $reach || abs($near_y - $y) > $reach} continue
                # A point in a blockage moves along its row past the
                # blockage's nearer end that the row holds, once.
                set free 1
                foreach area $blocked {
                    if {$near_x >= [$area xMin] && $near_x <= [$area xMax] &&
                        $near_y >= [$area yMin] && $near_y <= [$area yMax]} {
                        set free 0
                        set ends [list [expr {[$area xMin] - 1}] [expr {[$area xMax] + 1}]]
                        if {abs([lindex $ends 1] - $x) < abs([lindex $ends 0] - $x)} {
                            set ends [lreverse $ends]
                        }
                        foreach step_x $ends {
                            if {$step_x >= [$box xMin] && $step_x <= [$box xMax] && abs($step_x - $x) <= $reach} {
                                set near_x $step_x
                                set free 1
                                break
                            }
                        }
                        break
                    }
                }
                foreach area $blocked {
                    if {!$free} break
                    if {$near_x >= [$area xMin] && $near_x <= [$area xMax] &&
                        $near_y >= [$area yMin] && $near_y <= [$area yMax]} {
                        set free 0
                    }
                }
                if {$free} {
                    set spot_xy [list $near_x $near_y]
                    break
                }
            }
            if {![llength $spot_xy]} {
                if {![$iterm isInputSignal] || $spot eq [lindex $spots end]} {
                    incr skipped_diodes
                }
                continue
            }
            set done 1
            set diode [odb::dbInst_create $block $diode_master "partition_diode_$placed_diodes"]
            # A planned reset or scan enable tree holds its nets from repair,
            # but its leg into a partition pin still takes the pin's diode.
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$diode findITerm [$diode_pin getName]] connect $net
            $net setDoNotTouch $held
            $diode setLocation {*}$spot_xy
            $diode setPlacementStatus PLACED
            lappend diodes [list $diode {*}$spot_xy]
            incr placed_diodes
        }
    }
}
if {$placed_diodes} {
    global_connect
    # The clock tree keeps its places: legalizing the diodes moved leaf
    # buffers of the top region by up to 260 um, behind which registers
    # then took their clock late.
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend clock_cells $inst
                break
            }
        }
    }
    foreach inst $clock_cells {
        $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $clock_cells {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
set moved_far 0
foreach entry $diodes {
    lassign $entry diode x y
    lassign [$diode getLocation] placed_x placed_y
    if {abs($placed_x - $x) + abs($placed_y - $y) > 2 * $reach} {
        incr moved_far
    }
}
puts "partition pin diodes: $placed_diodes placed, $moved_far of them moved over\
    [expr {2 * $::env(DIODE_REACH_UM)}] um by legalization, $skipped_diodes without a free row within\
    $::env(DIODE_REACH_UM) um"

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/grt_antennas.txt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area > $reports/grt_area.txt
report_cell_usage > $reports/grt_cells.txt
set timing $reports/grt_timing.txt
report_figures grt $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay max -digits 3 >> $timing
report_checks -path_delay min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

write_db $::env(DB_OUT)
