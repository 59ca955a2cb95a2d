source flow/load.tcl
source flow/figures.tcl
source flow/ports.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $::env(CORNERS) 0]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rising clock arrival at a pin, midway between early and late, at one
# corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc iterm_of {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    return [$inst findITerm [get_name [get_property $pin liberty_port]]]
}

# SOFT BLOCKAGES
# The top's soft blockages steer global placement alone. Legalization
# takes them as keep-outs, and would clear the SRAM channels of their read
# registers, taps and repair buffers, so they go once placement is done.
if {$::env(LEVEL) ne $::env(PARTITION)} {
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            odb::dbBlockage_destroy $blockage
            incr soft
        }
    }
    puts "soft blockages removed: $soft"
}

# SRAM READ REGISTERS
# The read path has no time for wire, so the register behind each SRAM
# output is pulled to its pin, and the buffers and inverter pairs that
# placement left between the two are taken out.
proc single_load {net} {
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

set pulled {}
set removed 0
set macros [lmap inst [$block getInsts] {
    expr {[string match $::env(EARLY_CLOCK_MASTERS) [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set source_net [$iterm getNet]
        set net $source_net
        set chain {}
        set inversions 0
        while {[set load [single_load $net]] ne ""} {
            set load_inst [$load getInst]
            set cell [get_cells [$load_inst getName]]
            if {[get_property $cell is_buffer]} {
            } elseif {[get_property $cell is_inverter]} {
                incr inversions
            } else {
                break
            }
            lappend chain $load_inst
            set outputs [lmap term [$load_inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
            set net [[lindex $outputs 0] getNet]
        }
        if {$load eq "" || ![get_property [get_cells [[$load getInst] getName]] is_sequential]} continue
        if {[llength $chain] && $inversions % 2 == 0} {
            $load disconnect
            $load connect $source_net
            foreach cell $chain {
                foreach term [$cell getITerms] {
                    set chain_net [$term getNet]
                    $term disconnect
                    if {$chain_net ne "NULL" && $chain_net ne $source_net && ![llength [$chain_net getITerms]]} {
                        odb::dbNet_destroy $chain_net
                    }
                }
                odb::dbInst_destroy $cell
                incr removed
            }
        }
        if {[$load getNet] eq $source_net} {
            lappend pulled [list [$load getInst] [lrange [$iterm getAvgXY] 1 2]]
        }
    }
}
foreach entry $pulled {
    lassign $entry register location
    $register setLocation {*}$location
    $register setPlacementStatus PLACED
}
detailed_placement

# Repair keeps off the nets from the SRAM outputs to these registers: on
# them it had put buffers across the macro, 1.5 ns in all. The registers
# are not fixed, because a channel full of them overflowed its mouth.
set read_nets {}
foreach entry $pulled {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend read_nets [[$iterm getNet] getName]
        }
    }
}
set_dont_touch [get_nets $read_nets]
puts "SRAM read registers pulled to their pins: [llength $pulled], buffers and inverters taken out: $removed"

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built and are hung on it afterwards,
# earlier than their registers, because the tree builder balances every
# sink and ignores a latency set on a pin.
set srams {}
foreach inst [$block getInsts] {
    if {![string match $::env(EARLY_CLOCK_MASTERS) [[$inst getMaster] getName]]} continue
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            lappend clock_iterms $iterm
            $iterm disconnect
        }
    }
    if {[llength $clock_iterms]} {
        lappend srams [list $inst $clock_iterms]
    }
}
puts "SRAMs taken off the tree: [llength $srams]"

# TREE
# At a level with partitions the builder makes the core tree of the
# level's own registers only, and the lane clocks, which run straight
# into the partitions, get none.
source flow/partition_clock.tcl
set partition_pins [detach_partition_clocks]
set far_registers {}
set lane_pins {}
if {[llength $partition_pins]} {
    set far_registers [detach_far_registers]
    set lane_pins [detach_lane_clocks]
    set region_root [create_region_root]
}
set tree_buffers {}
if {$::env(CTS_BUFFERS) ne ""} {
    set tree_buffers [list -buf_list $::env(CTS_BUFFERS)]
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$tree_buffers
report_cts -out_file $reports/cts_tree.txt
set_propagated_clock [all_clocks]
foreach entry $lane_pins {
    lassign $entry iterm net
    $iterm connect $net
}
if {[llength $partition_pins]} {
    build_partition_trunk $partition_pins $far_registers $region_root
}

# A clock port that reaches its sinks with no cell between gets a buffer
# in the nearest row, so that every clock has a tree. Where no row lies
# near the port, as over the partitions at the top, the port is left as
# it is: a buffer far off would only delay the clock.
set reach [expr {round($::env(CLOCK_PORT_REACH_UM) * $dbu)}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        set sinks [lmap iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            expr {[$master isBlock] || [$master isSequential] ? $iterm : [continue]}
        }]
        if {![llength $sinks]} continue
        set nearest [nearest_row_point {*}[port_center $bterm]]
        if {![llength $nearest] || [lindex $nearest 0] > $reach} {
            puts "clock port [$bterm getName]: no row within $::env(CLOCK_PORT_REACH_UM) um, left without a buffer"
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell $::env(LANE_ROOT_CELL) \
            -location [list [um [lindex $nearest 1]] [um [lindex $nearest 2]]] \
            -buffer_name clock_port -net_name clock_port
        puts "clock port [$bterm getName]: buffer for [llength $sinks] sinks without a tree"
    }
}
estimate_parasitics -placement

# LANE CAPTURE BRANCH
# The registers that take a lane's data from its pins leave their leaves
# and hang on a short branch of their own, a root buffer by the port and
# leaf buffers beside them, so that their arrivals stay within a few ps of
# each other. The root is first fed from the port and later from the tree.
set capture_pins {}
if {$::env(LANE_BRANCH_PORTS) ne ""} {
    set capture_cells [lsort -unique [lmap pin [get_fanout -from [get_ports $::env(LANE_BRANCH_PORTS)] -endpoints_only] {
        expr {[get_property $pin is_port] ? [continue] : [get_full_name [get_property $pin instance]]}
    }]]
    set capture_pins [register_clock_pins [get_cells $capture_cells]]
}
set by_port [dict create]
foreach pin $capture_pins {
    set sources [get_property [lindex [get_property $pin clocks] 0] sources]
    dict lappend by_port [get_full_name [lindex $sources 0]] $pin
}
set emptied {}
set branches {}
dict for {port pins} $by_port {
    set port_net [[$block findBTerm $port] getNet]
    foreach pin $pins {
        set iterm [iterm_of $pin]
        lappend emptied [$iterm getNet]
        $iterm disconnect
        $iterm connect $port_net
    }

    # Leaves of at most a cluster's size, in order along the pin row.
    set ordered [lsort -real -index 1 [lmap pin $pins {
        list $pin [um [lindex [[iterm_of $pin] getAvgXY] 1]] [um [lindex [[iterm_of $pin] getAvgXY] 2]]
    }]]
    set leaf_count [expr {int(ceil([llength $ordered] / double($::env(CTS_CLUSTER_SIZE))))}]
    set per_leaf [expr {int(ceil([llength $ordered] / double($leaf_count)))}]
    set leaf_inputs {}
    for {set first 0} {$first < [llength $ordered]} {incr first $per_leaf} {
        set group [lrange $ordered $first [expr {$first + $per_leaf - 1}]]
        set x [mean [lmap entry $group {lindex $entry 1}]]
        set y [mean [lmap entry $group {lindex $entry 2}]]
        set leaf [insert_buffer -buffer_cell $::env(LANE_LEAF_CELL) -load_pins [lmap entry $group {lindex $entry 0}] \
            -location [list $x $y] -buffer_name lane_capture_leaf -net_name lane_capture_leaf]
        lappend leaf_inputs [get_pins -of_objects $leaf -filter "direction == input"]
    }
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set root_y [um [expr {min(max([$port_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]]
    set root [insert_buffer -buffer_cell $::env(LANE_ROOT_CELL) -load_pins $leaf_inputs -location [list $root_x $root_y] \
        -buffer_name lane_capture_root -net_name lane_capture_root]
    lappend branches [list [$block findInst [get_full_name $root]] $pins]
    puts "lane capture branch of $port: [llength $pins] registers on $leaf_count leaves"
}

# Tree cells left without loads by the branch go, up to the root.
# Nets go by name, since one can reach the list again after it is gone.
set removed 0
set emptied [lsort -unique [lmap net $emptied {$net getName}]]
while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
    }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend emptied {*}$inputs
    incr removed
}
puts "tree cells without loads removed: $removed"
estimate_parasitics -placement

# EARLY SRAM CLOCKS
# Each SRAM gets a buffer at its clock pins, fed from the tree net above
# its own read registers, and of the size, that bring it closest to the
# offset ahead of them at the slow corner.
proc read_clock_pins {inst} {
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set read_cells [lsort -unique [lmap pin [get_fanout -from $outputs -endpoints_only] {
        expr {[get_property $pin is_port] ? [continue] : [get_full_name [get_property $pin instance]]}
    }]]
    set pins [register_clock_pins [get_cells $read_cells]]
    if {![llength $pins]} {
        error "cts: [$inst getName] has no registers at its outputs"
    }
    return $pins
}

# Nets from the leaf of a register up to the root of its tree.
proc tree_path {pin} {
    set nets {}
    set net [[iterm_of $pin] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inputs [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
        }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $nets
}

# Nets of the first levels of the tree above some registers.
proc tree_candidates {pins} {
    set candidates {}
    foreach pin $pins {
        foreach net [lrange [tree_path $pin] 0 $::env(SRAM_TAP_LEVELS)] {
            if {$net ni $candidates} {
                lappend candidates $net
            }
        }
    }
    return $candidates
}

# Every tap cell on every candidate net within the fanout limit; the tap
# keeps the one that brings the mean arrival at the pins it drives closest
# to the target. Returns the cell and that arrival.
proc choose_tap {tap_inst pins candidates target} {
    global slow
    set tap_input [lindex [lmap term [$tap_inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set tap_names [list [$tap_inst getName] [[[$tap_inst findITerm X] getNet] getName]]
    unset_dont_touch $tap_names
    set best {}
    foreach net $candidates {
        set loads [llength [lmap term [$net getITerms] {
            expr {[$term isInputSignal] && $term ne $tap_input ? $term : [continue]}
        }]]
        if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
        $tap_input disconnect
        $tap_input connect $net
        foreach cell $::env(SRAM_TAP_CELLS) {
            $tap_inst swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            # A net that carries no clock to the pin, as behind a gate
            # that the mode holds, is passed over.
            if {[catch {mean [lmap pin $pins {clock_arrival $pin $slow}]} arrival]} continue
            set error [expr {abs($arrival - $target)}]
            if {![llength $best] || $error < [lindex $best 0]} {
                set best [list $error $net $cell $arrival]
            }
        }
    }
    if {![llength $best]} {
        error "cts: no tree net near [$tap_inst getName] takes another load"
    }
    lassign $best error net cell arrival
    $tap_input disconnect
    $tap_input connect $net
    $tap_inst swapMaster [[ord::get_db] findMaster $cell]
    set_dont_touch $tap_names
    return [list $cell $arrival]
}

proc tune_tap {inst tap_inst clock_pin} {
    global slow
    set read_pins [read_clock_pins $inst]
    set reference [mean [lmap pin $read_pins {clock_arrival $pin $slow}]]
    set target [expr {$reference - $::env(SRAM_CLOCK_OFFSET)}]
    lassign [choose_tap $tap_inst [list $clock_pin] [tree_candidates $read_pins] $target] cell arrival
    puts [format "SRAM %s: read registers at %.3f ns, clock pins at %.3f ns by %s, offset %.3f ns" \
        [$inst getName] $reference $arrival $cell [expr {$reference - $arrival}]]
}

# The capture branch is fed from the level of the lane tree that brings
# its registers to the mean arrival of the others, since the port budgets
# count from that mean and hold the port registers close to it.
proc tune_branch {root_inst capture_pins} {
    global slow
    set clock [lindex [get_property [lindex $capture_pins 0] clocks] 0]
    set others {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$pin ni $capture_pins} {
            lappend others $pin
        }
    }
    set target [mean [lmap pin $others {clock_arrival $pin $slow}]]
    lassign [[iterm_of [lindex $capture_pins 0]] getAvgXY] found x y
    set nearest [lrange [lsort -real -index 0 [lmap pin $others {
        lassign [[iterm_of $pin] getAvgXY] found other_x other_y
        list [expr {abs($other_x - $x) + abs($other_y - $y)}] $pin
    }]] 0 7]
    set candidates [tree_candidates [lmap entry $nearest {lindex $entry 1}]]
    lassign [choose_tap $root_inst $capture_pins $candidates $target] cell arrival
    puts [format "lane capture branch of %s: other registers at %.3f ns, capture registers at %.3f ns by %s" \
        [get_name $clock] $target $arrival $cell]
}

set taps {}
foreach entry $srams {
    lassign $entry inst clock_iterms
    set path [tree_path [lindex [read_clock_pins $inst] 0]]
    foreach iterm $clock_iterms {
        $iterm connect [lindex $path 0]
    }
    set clock_pins [lmap iterm $clock_iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
    set tap [insert_buffer -buffer_cell [lindex $::env(SRAM_TAP_CELLS) 0] -load_pins $clock_pins \
        -buffer_name sram_clock_tap -net_name sram_clock_tap]
    set tap_inst [$block findInst [get_full_name $tap]]
    lassign [[lindex $clock_iterms 0] getAvgXY] found pin_x pin_y
    $tap_inst setLocation $pin_x [expr {max($pin_y, [[$block getCoreArea] yMin])}]
    $tap_inst setPlacementStatus PLACED
    lappend taps [list $inst $tap_inst [lindex $clock_pins 0]]
    tune_tap $inst $tap_inst [lindex $clock_pins 0]
}
foreach entry $branches {
    tune_branch {*}$entry
}
estimate_parasitics -placement

# The repairs below and later leave the tree as built, so that the SRAM
# offsets and the skew stay as they are now.
set clock_nets {}
set clock_cells {}
set pending [lmap clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? [continue] : [$bterm getNet]}
}]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $clock_nets} continue
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {![sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]]]} continue
            lappend clock_cells [$inst getName]
            lappend pending [$output getNet]
        }
    }
}
set_dont_touch [concat $clock_nets [lsort -unique $clock_cells]]
puts "clock network held: [llength $clock_nets] nets, [llength [lsort -unique $clock_cells]] cells"

# REPAIR
# The constraints are read again now that the tree stands, so that the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# Repair trades port buffers for inverters, so they are restored after it
# and then only sized.
restore_port_buffers
repair_timing -setup -sequence size -setup_margin $::env(SETUP_MARGIN)
if {$::env(LEVEL) eq $::env(PARTITION)} {
    return_input_buffers
}

# DETAILED PLACEMENT
# Legalization moves the taps and the registers around them, so each tap
# is chosen once more on the legal placement. The SRAM read registers and
# the taps are held while placement is improved, which otherwise drew them
# up to 360 um towards their loads, past the SRAMs' pin limits.
detailed_placement
set firm_cells [concat [lmap entry $pulled {lindex $entry 0}] [lmap entry $taps {lindex $entry 1}]]

# The buffers at the input ports are held as well. Improvement drew the
# buffer of dn_in_data[249] 460 um from its pin towards its load, and the
# port then carried 0.109 pF of wire.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [get_property [get_cells [$inst getName]] is_buffer]} {
            lappend firm_cells $inst
        }
    }
}
foreach inst $firm_cells {
    $inst setPlacementStatus FIRM
}
improve_placement
foreach inst $firm_cells {
    $inst setPlacementStatus PLACED
}
set held [concat $clock_nets [lsort -unique $clock_cells]]
unset_dont_touch $held
foreach entry $taps {
    tune_tap {*}$entry
}
foreach entry $branches {
    tune_branch {*}$entry
}
set_dont_touch $held
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/cts_area.txt
report_cell_usage > $reports/cts_cells.txt
set timing $reports/cts_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_figures cts $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay max -digits 3 >> $timing
report_checks -path_delay min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $::env(DB_OUT)
