source flow/load.tcl
source flow/macro_clock.tcl
source flow/ports.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)

# PORT BUFFERS
# A port that runs straight into a partition has its buffer in the nearest
# row to its pin, held while the cells are spread: the placer drew such
# buffers towards the partition's middle, and the lane data lost 0.6 ns on
# the wires back.
buffer_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_buffers {}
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
    if {[llength $into_blocks] == 0 || [llength $into_blocks] != [llength [$output getITerms]] - 1} continue
    set block_pin [lindex [lmap iterm [$output getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }] 0]
    lassign [nearest_row_point {*}[port_center $bterm]] distance x y
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x - $width / 2}] $y
    $buffer setPlacementStatus FIRM
    lappend held_buffers $buffer

    # In shift mode the lane data count from the mean lane clock arrival,
    # and at the top only the partitions' clock pins show it, ahead of their
    # capture registers by the partitions' trees (0.82 ns of hold missed at
    # the slow corner). Delay cells follow each lane data port's buffer,
    # kept from repair, which sees no shift mode.
    if {$::env(LEVEL) ne $::env(PARTITION) && [string match {lane*_data*} [$bterm getName]]} {
        set delays {}
        foreach cell $::env(LANE_DATA_DELAY_CELLS) {
            insert_buffer -buffer_cell $cell -net [[$block_pin getNet] getName] \
                -buffer_name lane_data_delay -net_name lane_data_delayed \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            lappend delays [[[$block_pin getNet] getFirstOutput] getInst]
        }
        foreach delay $delays {
            $delay setDoNotTouch 1
            $delay setPlacementStatus FIRM
            lappend held_buffers $delay
        }
    }
}
puts "port buffers and lane data delay cells held by their pins before partitions: [llength $held_buffers]"

# RESET SYNCHRONIZERS OF THE TOP
# The core reset pin stands halfway along the south edge for the
# partitions' sake. The top's own synchronizers start at the east edge of
# the top region, fixed, or the placer draws them, and the whole reset
# tree behind them, out towards the pin.
if {$::env(LEVEL) ne $::env(PARTITION)} {
    set synchronizers [lmap inst [$block getInsts] {
        expr {[string match {u_core_reset.*} [$inst getName]] || [string match {u_handshake_reset.*} [$inst getName]]
            ? $inst : [continue]}
    }]
    if {[llength $synchronizers] == 0} {
        error "place: no reset synchronizer flops found"
    }
    set dbu [$block getDbUnitsPerMicron]
    set site 0.48
    set row 3.78
    set x [expr {round((2 * $site + floor(($::env(TOP_REGION_UM) - 100) / $site) * $site) * $dbu)}]
    set y [expr {round((floor($::env(SOUTH_BAND_UM) / $row) + 4) * $row * $dbu)}]
    set orient ""
    foreach site_row [$block getRows] {
        if {[lindex [$site_row getOrigin] 1] == $y} {
            set orient [$site_row getOrient]
        }
    }
    if {$orient eq ""} {
        error "place: no row at [expr {$y / double($dbu)}] um for the reset synchronizers"
    }
    foreach inst $synchronizers {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + int(2 * $site * $dbu)}]
    }
    puts "reset synchronizer flops held in the top region: [llength $synchronizers]"

    # STALL STAGES
    # Stage k of the write stall, and the extra stages of partition k, stand
    # in the south band under that partition's up_stall pin.
    set band_y [expr {round(2 * $row * $dbu)}]
    set band_orient ""
    foreach site_row [$block getRows] {
        if {[lindex [$site_row getOrigin] 1] == $band_y} {
            set band_orient [$site_row getOrient]
        }
    }
    set stages 0
    foreach partition [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $::env(PARTITION) ? [$inst getName] : [continue]}
    }]] {
        if {![regexp {(\d+)$} $partition -> k]} {
            error "place: partition $partition has no index"
        }
        set pin [[$block findInst $partition] findITerm up_stall]
        set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
        set x [expr {round((2 * $site + floor(($pin_x / double($dbu) - 60) / $site) * $site) * $dbu)}]
        # Netlist names keep the RTL's escaped brackets (stall_stage\[0\]).
        set stage_name "stall_stage\\\[$k\\\]"
        set extra_name "stall_extra\\\[$k\\\]"
        set flops [lmap inst [$block getInsts] {
            expr {[string first $stage_name [$inst getName]] == 0
                || [string first $extra_name [$inst getName]] == 0 ? $inst : [continue]}
        }]
        if {[llength $flops] == 0 || $band_orient eq ""} {
            error "place: no stall stage or band row for $partition"
        }
        foreach inst $flops {
            $inst setOrient $band_orient
            $inst setLocation $x $band_y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth] + int(2 * $site * $dbu)}]
            incr stages
        }
    }
    puts "stall stages held in the south band: $stages"
}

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
foreach buffer $held_buffers {
    $buffer setPlacementStatus PLACED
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
