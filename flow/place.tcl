source flow/load.tcl
source flow/macro_clock.tcl
source flow/ports.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)

# PORT BUFFERS
# Every input of the partition, and every port of the top that runs
# straight into a partition, has its buffer in the nearest row to its pin,
# held while the cells are spread. The placer drew such buffers towards
# the middle: the lane data lost 0.6 ns on the wires back at the top, and
# the partition's inputs carried up to 0.32 pF of wire before their buffer.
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
        expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    set partition_level [expr {$::env(LEVEL) eq $::env(PARTITION)}]
    if {!$partition_level && ([llength $into_blocks] == 0 || [llength $into_blocks] != [llength [$output getITerms]] - 1)} continue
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
        set block_pin [lindex $into_blocks 0]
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

# SRAM READ REGISTERS
# Each register behind an SRAM output stands at its pin from the start,
# held while the cells are spread, so that the reset and scan enable
# trees and the scan chains are built around it. Pulled there only at the
# clock stage, the read registers of two window banks kept neighbours
# outside their channel, and 78 of their reset, scan enable and scan nets
# crossed its mouth, where global routing found 267 nets for 240 tracks.
set read_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::env(PARTITION)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} continue
        set register [[lindex $loads 0] getInst]
        if {![get_property [get_cells [$register getName]] is_sequential]} continue
        lassign [$iterm getAvgXY] found x y
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend held_buffers $register
        incr read_registers
    }
}
puts "SRAM read registers held at their pins: $read_registers"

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

# In the partition timing-driven placement only weights the nets and
# leaves the netlist to the repair below. The buffers that it made and
# kept on rough places took 8.7% of the partition's cell area, and repair
# on the spread cells needs a third fewer. The top keeps them: without,
# two read buffer nets kept sg13g2_buf_1 drivers on 0.36 and 0.39 pF
# through the finish.
set keep_resize [expr {$::env(LEVEL) eq $::env(PARTITION) ? 0 : 1}]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow $keep_resize

foreach {iterm net} $detached {
    $iterm connect $net
}
foreach buffer $held_buffers {
    $buffer setPlacementStatus PLACED
}

# DISTRIBUTION NETS
# The reset, scan enable and tied reset pins are fed by trees planned over
# the placed sinks. Left to repair, these nets were buffered net by net
# during global placement, and the core reset reached its pins through 21
# buffers in series. The old repeaters go, and each group of sinks gets a
# cell at its centre, level by level, up to a single node on the root.
proc is_repeater {inst} {
    global repeater_masters
    set master [[$inst getMaster] getName]
    if {![info exists repeater_masters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set repeater_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $repeater_masters($master)
}

proc repeater_output {inst} {
    return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}

proc repeater_input {inst} {
    return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
}

proc root_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
        set net [[repeater_input [$driver getInst]] getNet]
    }
    return $net
}

# Groups of at most size nodes {iterm x y}, split at the median of the
# longer side and in proportion to the groups that each half takes. With a
# span, a group wider or taller than that is split as well.
proc split_groups {nodes size {span 0}} {
    set count [llength $nodes]
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $size && ($span == 0 || max($width, $height) <= $span))} {
        return [list $nodes]
    }
    set nodes [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {max(1, round($count * double($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $nodes 0 $first-1] $size $span] [split_groups [lrange $nodes $first end] $size $span]]
}

proc new_name {prefix} {
    global distribution_count
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_$distribution_count] ne "NULL" || [$block findNet ${prefix}_$distribution_count] ne "NULL"} {
        incr distribution_count
    }
    set name ${prefix}_$distribution_count
    incr distribution_count
    return $name
}

proc place_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Tree from net to the sink pins, of the first cell given, with sinks in
# groups of at most size within span. Returns the cells made.
proc plan_tree {net sinks master size span} {
    global leaf_nets
    set block [ord::get_db_block]
    set nodes [lmap iterm $sinks {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
    set made {}
    set level 0
    while {[llength $nodes] > 1} {
        set next {}
        foreach group [split_groups $nodes $size [expr {$level == 0 ? $span : 0}]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
            set inst [odb::dbInst_create $block $master [new_name distribution]]
            set group_net [odb::dbNet_create $block [new_name distribution_net]]
            [repeater_output $inst] connect $group_net
            foreach node $group {
                [lindex $node 0] connect $group_net
            }
            if {$level == 0} {
                set leaf_nets([$group_net getName]) 1
            }
            place_at $inst $x $y
            lappend next [list [repeater_input $inst] $x $y]
            lappend made $inst
        }
        set nodes $next
        incr level
    }

    # The root cell stands by the driver, or by the pin of an input port,
    # and takes the one long wire to the top of the tree.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
    } else {
        lassign [nearest_row_point {*}[port_center [lindex [$net getBTerms] 0]]] distance x y
    }
    set inst [odb::dbInst_create $block $master [new_name distribution]]
    set top_net [odb::dbNet_create $block [new_name distribution_net]]
    [repeater_output $inst] connect $top_net
    [lindex $nodes 0 0] connect $top_net
    [repeater_input $inst] connect $net
    place_at $inst $x $y
    return [lappend made $inst]
}

# One tie cell of the root's own kind for each group of tied pins.
proc plan_ties {tie sinks size span} {
    set block [ord::get_db_block]
    set master [$tie getMaster]
    set nodes [lmap iterm $sinks {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
    set made {}
    foreach group [split_groups $nodes $size $span] {
        set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
        set inst [odb::dbInst_create $block $master [new_name distribution_tie]]
        set group_net [odb::dbNet_create $block [new_name distribution_net]]
        [repeater_output $inst] connect $group_net
        foreach node $group {
            [lindex $node 0] connect $group_net
        }
        place_at $inst $x $y
        lappend made $inst
    }
    return $made
}

set distribution_count 0
set tree_cells {}
array set leaf_nets {}
set span [expr {round($::env(DISTRIBUTION_SPAN_UM) * $dbu)}]
set first_master [[ord::get_db] findMaster [lindex $::env(DISTRIBUTION_CELLS) 0]]
# A cell with an output and no inputs is a tie cell, whose net is a root.
proc is_tie {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr outputs
        }
    }
    return [expr {$outputs > 0}]
}

source flow/spares.tcl

set roots [dict create]
foreach inst [$block getInsts] {
    if {[is_tie $inst]} {
        if {[string match spare_* [$inst getName]]} continue
        dict lappend roots [[[repeater_output $inst] getNet] getName]
        continue
    }
    foreach pin_name $::env(DISTRIBUTION_PINS) {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend roots [[root_net [$iterm getNet]] getName] $iterm
    }
}
dict for {root_name sinks} $roots {
    set root [$block findNet $root_name]
    set driver [$root getFirstOutput]
    set tied [expr {$driver ne "NULL" && [is_tie [$driver getInst]]}]

    # Old repeaters and every load behind them, which must all see the
    # root at its own polarity. A repeater that drives a port stays, as a
    # load of the root. An inverter that feeds only logic, such as a clock
    # gate's enable, can hang on a reset root: where the loads are not all
    # at the root's polarity, inverters are taken as plain loads instead,
    # as long as every sink is then reached without one.
    foreach inverters_as_loads {0 1} {
        set old {}
        set loads {}
        set blocked 0
        set pending [list [list $root 0]]
        while {[llength $pending]} {
            set pending [lassign $pending item]
            lassign $item net parity
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set passes [expr {[is_repeater $inst] && ![[$inst getMaster] isBlock]
                    && ![llength [[[repeater_output $inst] getNet] getBTerms]]}]
                if {$passes} {
                    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
                    set inverts [get_property $cell is_inverter]
                    set passes [expr {!($inverters_as_loads && $inverts)}]
                }
                if {$passes} {
                    lappend old $inst
                    lappend pending [list [[repeater_output $inst] getNet] [expr {$parity ^ $inverts}]]
                } else {
                    lappend loads $iterm
                    incr blocked $parity
                }
            }
        }
        if {!$blocked || $tied} break
    }
    if {$inverters_as_loads && !$blocked} {
        set reached [dict create]
        foreach iterm $loads {
            dict set reached $iterm 1
        }
        set missed [lmap iterm $sinks {expr {[dict exists $reached $iterm] ? [continue] : $iterm}}]
        if {[llength $missed]} {
            set blocked [llength $missed]
        } else {
            puts "distribution of $root_name: inverters on the root taken as loads"
        }
    }
    # A tie cell's pins on registers and macros share ties; those on logic
    # stay on the root, where the scan stitch may still take them off.
    if {$tied} {
        set sinks [lmap iterm $loads {
            expr {[[$iterm getMTerm] getName] in $::env(DISTRIBUTION_PINS) || [[[$iterm getInst] getMaster] isBlock]
                ? $iterm : [continue]}
        }]
    }
    if {[llength $sinks] <= $::env(DISTRIBUTION_FANOUT) && ([llength $old] == 0 || !$tied)} continue
    if {$blocked} {
        puts "distribution of $root_name: loads at the other polarity behind its repeaters, left as it is"
        continue
    }

    set sink_set [dict create]
    foreach iterm $sinks {
        dict set sink_set $iterm 1
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $old {
        set output_net [[repeater_output $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    set others {}
    foreach iterm $loads {
        if {[dict exists $sink_set $iterm]} continue
        $iterm connect $root
        lappend others $iterm
    }

    if {$tied} {
        set made [plan_ties [$driver getInst] $sinks $::env(DISTRIBUTION_FANOUT) $span]
        set kind ties
        if {![llength $others] && ![llength [$root getBTerms]]} {
            odb::dbInst_destroy [$driver getInst]
        }
    } else {
        set made [plan_tree $root $sinks $first_master $::env(DISTRIBUTION_FANOUT) $span]
        lappend tree_cells {*}$made
        set kind cells
    }
    puts "distribution of $root_name: [llength $sinks] pins, [llength $old] repeaters taken out, [llength $made] $kind planned,\
        [llength $others] other loads on the root"
}

# SIZES
# Each cell takes the smallest size whose share of load covers the pins
# of its net and a star of wire from the cell to them, from the leaves up.
# The estimates of the placer see no wire on nets made in this session.
set wire_pf_per_um [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
foreach inst $tree_cells {
    lassign [[repeater_output $inst] getAvgXY] found x y
    set load 0.0
    foreach iterm [[[repeater_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set port [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] liberty_port]
        lassign [$iterm getAvgXY] found load_x load_y
        set load [expr {$load + [get_property $port capacitance]
            + $wire_pf_per_um * (abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    }
    set share $::env(DISTRIBUTION_LOAD_PF)
    foreach cell $::env(DISTRIBUTION_CELLS) {
        if {$load <= $share || $cell eq [lindex $::env(DISTRIBUTION_CELLS) end]} break
        set share [expr {2 * $share}]
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
}

# Repair keeps the planned cells and the nets between them as they are.
# The nets from each root's driver to its root cell, and from the leaves
# to the pins, are left to it: the clock stage pulls SRAM read registers
# away to their macros' pins.
set planned_cells [lmap inst [$block getInsts] {
    expr {[string match distribution_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set planned_nets [lmap net [$block getNets] {
    expr {[string match distribution_net_* [$net getName]] && ![info exists leaf_nets([$net getName])] ? [$net getName] : [continue]}
}]
set_dont_touch [concat [get_cells $planned_cells] [get_nets $planned_nets]]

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
