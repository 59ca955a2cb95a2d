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

# SRAM CLOCK TAPS
# Routing moves the read registers' clock against the SRAM's, so the tap
# of an SRAM whose offset has left the plan's window is sized again on the
# extracted wires.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "eco: no clock arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sizes the tap for the offset closest to the plan's; returns the error,
# the cell and the offset.
proc size_tap {tap clock_pin reference} {
    global slow
    set best {}
    foreach master $::env(SRAM_TAP_CELLS) {
        $tap swapMaster [[ord::get_db] findMaster $master]
        set offset [expr {$reference - [clock_arrival $clock_pin $slow]}]
        set error [expr {abs($offset - $::env(SRAM_CLOCK_OFFSET))}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $master $offset]
        }
    }
    $tap swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return $best
}

# Nets as they stand before the ECO changes them
proc net_snapshot {} {
    global block
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [net_state $net]
    }
    return $before
}
set first_before [net_snapshot]

set slow [lindex $::env(CORNERS) 0]
set macros [lmap inst [$block getInsts] {
    expr {[string match $::env(EARLY_CLOCK_MASTERS) [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $macros {
    set cell [get_cells [$inst getName]]
    set clock_pin [lindex [lmap pin [get_pins -of_objects $cell] {
        expr {[get_property $pin is_clock] && [llength [get_property $pin clocks]] ? $pin : [continue]}
    }] 0]
    set tap [[[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet] getFirstOutput]
    if {$clock_pin eq "" || $tap eq "NULL"} {
        error "eco: [$inst getName] has no clock tap"
    }
    set tap [$tap getInst]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set read_pins {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $end is_port]} continue
        foreach pin [get_pins -of_objects [get_property $end instance]] {
            if {[get_property $pin is_register_clock]} {
                lappend read_pins $pin
            }
        }
    }
    set reference [mean [lmap pin [lsort -unique $read_pins] {clock_arrival $pin $slow}]]
    set offset [expr {$reference - [clock_arrival $clock_pin $slow]}]
    if {abs($offset - $::env(SRAM_CLOCK_OFFSET)) <= $::env(SRAM_OFFSET_TOLERANCE)} continue
    set held [$tap isDoNotTouch]
    $tap setDoNotTouch 0
    set best [size_tap $tap $clock_pin $reference]

    # A clock late by more than the tolerance hangs its tap one tree level
    # higher, from the input net of the buffer that drove it. On one
    # partition the tree had tapped a window bank a level below the others,
    # and no tap size brought its offset above 0.363 ns.
    set tap_input [[$tap findITerm A] getNet]
    set upper [$tap_input getFirstOutput]
    if {[lindex $best 2] < $::env(SRAM_CLOCK_OFFSET) - $::env(SRAM_OFFSET_TOLERANCE) && $upper ne "NULL"
        && [[$upper getInst] findITerm A] ne "NULL" && [[[$upper getInst] findITerm A] getNet] ne "NULL"} {
        set upper_net [[[$upper getInst] findITerm A] getNet]
        set input_held [$tap_input isDoNotTouch]
        set upper_held [$upper_net isDoNotTouch]
        $tap_input setDoNotTouch 0
        $upper_net setDoNotTouch 0
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $upper_net
        $tap_input setDoNotTouch $input_held
        $upper_net setDoNotTouch $upper_held
        puts "SRAM [$inst getName]: tap moved up to [$upper_net getName]"
        set best [size_tap $tap $clock_pin $reference]
    }

    # A clock still early by more than the tolerance takes tap stages of the
    # smallest cell behind the first. Sizing the tap moves its SRAM by
    # 0.03 ns at most and one stage by 0.11 ns, while routing left the read
    # registers of the window banks up to 0.29 ns past the plan. Stages are
    # added until half the tolerance is left, because the routed stage nets
    # moved one offset from 0.746 to 0.753 ns.
    set last $tap
    set stages 0
    while {[lindex $best 0] > $::env(SRAM_OFFSET_TOLERANCE) / 2 && [lindex $best 2] > $::env(SRAM_CLOCK_OFFSET)
           && $stages < $::env(SRAM_TAP_STAGES)} {
        set tap_net [[$last findITerm X] getNet]
        set net_held [$tap_net isDoNotTouch]
        $tap_net setDoNotTouch 0
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(SRAM_TAP_CELLS) 0]] \
            [$tap getName]_late[incr stages]]
        $stage setLocation {*}[$tap getLocation]
        $stage setPlacementStatus PLACED
        set stage_net [odb::dbNet_create $block [$tap_net getName]_late$stages]
        $stage_net setSigType CLOCK
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $stage_net
            }
        }
        [$stage findITerm A] connect $tap_net
        [$stage findITerm X] connect $stage_net
        $tap_net setDoNotTouch $net_held
        $stage_net setDoNotTouch $net_held
        $stage setDoNotTouch $held
        set last $stage
        set best [size_tap $tap $clock_pin $reference]
    }
    $tap setDoNotTouch $held
    puts [format "SRAM %s: tap %s and %d stage(s), offset %.3f ns" [$inst getName] [lindex $best 1] $stages [lindex $best 2]]
}

# SRAM READ NETS
# A read register that legalization left far from its SRAM's pin loads
# the pin past its limit (67 fF against 64 at 320 um). Repair may buffer
# such a net, which the clock stage had held.
proc net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set reach [expr {round($::env(READ_REGISTER_REACH_UM) * [$block getDbUnitsPerMicron])}]
set released 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set far 0
        foreach load [net_loads $net] {
            lassign [$load getAvgXY] found load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
                set far 1
            }
        }
        if {!$far} continue
        $net setDoNotTouch 0
        unset_dont_touch [get_nets [$net getName]]
        incr released
    }
}
puts "SRAM read nets with a register beyond reach, left to repair: $released"


# ROUND
# Repair on the extracted wires, then the touched nets routed again.
proc eco_round {before} {
    global block reports

    # REPAIR
    # Sign-off's extraction puts up to 1% more load on a long output net than
    # the router's estimate, so capacitance is repaired to 95% of the limit.
    global_route -start_incremental
    repair_design -cap_margin 5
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
    return $touched
}

# ROUNDS
# A net that a round moves or buffers can route longer than its
# estimate: one round left a gate 0.24 ns slower on 20% more wire, and a
# buffer 10% over its capacitance limit. Each further round repairs on
# the wires of the one before, up to ECO_ROUNDS, and the last stops once
# a round touches no net.
set spef [file rootname $::env(DB_OUT)]
for {set eco_pass 1} {$eco_pass <= $::env(ECO_ROUNDS)} {incr eco_pass} {
    if {$eco_pass > 1} {
        read_corner_parasitics $spef
        report_figures eco_round$eco_pass $reports/eco_timing.txt
    }
    if {$eco_pass == 1} {
        set touched [eco_round $first_before]
    } else {
        set touched [eco_round [net_snapshot]]
    }
    write_corner_parasitics $spef $::env(CORNERS)
    if {$touched == 0} break
}

write_db $::env(DB_OUT)

# REPORTS
read_corner_parasitics $spef
set timing $reports/eco_timing.txt
report_figures eco $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
