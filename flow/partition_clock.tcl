# Partition clock trunk, sourced by the clock tree stage of a level that
# holds hardened partitions. The partitions' clock pins leave the tree
# builder, which would otherwise spread them over a tree whose buffers
# can only stand in the south band and the top region. A trunk of
# repeaters runs along the south band instead, a branch drops to each
# partition pin, and delay buffers even out the arrivals.

proc partition_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match $::env(EARLY_CLOCK_MASTERS) [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $::env(CORE_CLOCK)} continue
            lappend found $iterm
        }
    }
    return $found
}

# Mean clock arrival at a partition's registers behind its pin, as the
# partition's own finish stage measured it.
proc partition_insertion {master corner} {
    set channel [open $::env(PARTITION_CLOCK_FILE)]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$corner (\[-0-9.\]+)\$" $text -> value]} {
        error "partition clock: $::env(PARTITION_CLOCK_FILE) has no arrival at $corner"
    }
    return $value
}

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Nets take names of their own: a netlist reader refuses a cell and a
# net of one name.
proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_cell $inst $x $y
    return $inst
}

proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "input" && [$iterm isInputSignal]} {
            return $iterm
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "partition clock: [$inst getName] has no $direction"
}

# Puts a delay buffer in front of the loads of a net, beside the first
# load; returns the buffer.
set delay_count 0
proc add_delay {loads x y} {
    global delay_count
    # A clock far off its target, as behind a partition view without its
    # tree, would take delay cells without end.
    if {$delay_count >= 120} {
        error "partition clock: over 120 delay cells; the arrivals are far apart"
    }
    set block [ord::get_db_block]
    set driver_net [[lindex $loads 0] getNet]
    set inst [new_buffer partition_clock_delay_$delay_count $::env(TRUNK_DELAY_CELL) $x $y]
    set net [odb::dbNet_create $block partition_clock_delay_net_$delay_count]
    $net setSigType CLOCK
    incr delay_count
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [buffer_pin $inst input] connect $driver_net
    [buffer_pin $inst output] connect $net
    return $inst
}

# Takes a delay buffer out again and gives its loads back to its driver.
proc remove_delay {inst} {
    global delay_count
    set input_net [[buffer_pin $inst input] getNet]
    set output_net [[buffer_pin $inst output] getNet]
    foreach load [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
        $load disconnect
        $load connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr delay_count -1
}

proc pin_arrival {iterm corner} {
    return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
}

proc sample_mean_arrival {pins corner} {
    set step [expr {max(1, [llength $pins] / 64)}]
    set values {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend values [clock_arrival [lindex $pins $index] $corner]
    }
    return [mean $values]
}

# The partitions' clock pins, west to east, leave the core clock net.
proc detach_partition_clocks {} {
    set pins [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
    }}} [partition_clock_iterms]]
    foreach iterm $pins {
        $iterm disconnect
    }
    puts "partition clock pins taken off the tree: [llength $pins]"
    return $pins
}

# The lane clocks run from their ports straight into the partitions, so
# their pins leave the nets while the tree builder runs, and come back
# after it with no tree.
proc detach_lane_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set bterm [$block findBTerm $source]
        if {$source eq $::env(CORE_CLOCK) || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend detached [list $iterm $net]
            }
        }
    }
    foreach entry $detached {
        [lindex $entry 0] disconnect
    }
    puts "lane clock pins kept off the tree: [llength $detached]"
    return $detached
}

# Registers that stand east of the top region, beside the partitions,
# leave the tree as well and hang on the trunk at the nearest partition.
proc detach_far_registers {} {
    set block [ord::get_db_block]
    set limit [expr {[[$block getCoreArea] xMin] + round($::env(TOP_REGION_UM) * [$block getDbUnitsPerMicron])}]
    set net [$block findNet $::env(CORE_CLOCK)]
    set far {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$iterm isInputSignal]} continue
        if {[lindex [$iterm getAvgXY] 1] <= $limit} continue
        lappend far $iterm
    }
    foreach iterm $far {
        $iterm disconnect
    }
    puts "registers east of the top region taken off the tree: [llength $far]"
    return $far
}

# REGION ROOT
# The core clock pin stands near the middle of the strip, so the top
# region's registers hang on a root buffer at the region's south-east
# corner while the tree builder runs. The trunk feeds that buffer later.
proc create_region_root {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + round(($::env(TOP_REGION_UM) - $::env(TRUNK_STEP_UM) / 20.0) * $dbu)}]
    set y [expr {[$core yMin] + round($::env(TRUNK_BRANCH_Y_UM) * $dbu)}]
    set port_net [[$block findBTerm $::env(CORE_CLOCK)] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root [new_buffer core_clock_region_root $::env(TRUNK_CELL) $x $y]
    set net [odb::dbNet_create $block core_clock_region]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [buffer_pin $root output] connect $net
    [buffer_pin $root input] connect $port_net
    puts "region root: [llength $loads] loads of the core clock pin"
    return $root
}

# After the tree is built the root leaves the pin's net, and whatever the
# builder put between the two goes. The builder may have split the root
# into copies, each driving part of the region's tree; they all leave.
# Returns the roots' inputs.
proc detach_region_root {root} {
    set block [ord::get_db_block]
    set roots [lmap inst [$block getInsts] {
        expr {[string match *[$root getName]* [$inst getName]] ? $inst : [continue]}
    }]
    set inputs {}
    set emptied {}
    foreach inst $roots {
        set input [buffer_pin $inst input]
        lappend emptied [[$input getNet] getName]
        $input disconnect
        lappend inputs $input
    }
    set removed 0
    while {[llength $emptied]} {
        set net [$block findNet [lindex $emptied 0]]
        set emptied [lrange $emptied 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} continue
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        lappend emptied [[[buffer_pin $inst input] getNet] getName]
        odb::dbInst_destroy $inst
        incr removed
    }
    puts "region root: [llength $roots] roots, $removed tree cells between the pin and the roots removed"
    return $inputs
}

# TRUNK
# Repeaters along the south band from the clock port to the easternmost
# partition, one at each partition pin's x with a branch buffer above it.
# The registers of the level keep the tree that the builder made from the
# port; delay buffers then go in front of that tree or of a partition pin
# until each partition's registers, by its timing view, and the level's
# own registers arrive together at the slow corner.
proc build_partition_trunk {partition_pins far_registers region_root} {
    global slow
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($::env(TRUNK_STEP_UM) * $dbu)}]
    set trunk_y [expr {[$core yMin] + round($::env(TRUNK_Y_UM) * $dbu)}]
    set branch_y [expr {[$core yMin] + round($::env(TRUNK_BRANCH_Y_UM) * $dbu)}]

    set port [$block findBTerm $::env(CORE_CLOCK)]
    set port_net [$port getNet]
    set top_loads [detach_region_root $region_root]
    lassign [port_center $port] port_x port_y
    lassign [$region_root getLocation] root_x root_y

    # Trunk nodes: evenly spaced from the pin to each partition pin, east
    # and west, and on west to the region root. A node's target is a
    # partition pin, the region root, or nothing.
    set east {}
    set west {}
    foreach pin $partition_pins {
        set pin_x [lindex [$pin getAvgXY] 1]
        if {$pin_x >= $port_x} {
            lappend east [list $pin_x $pin]
        } else {
            lappend west [list $pin_x $pin]
        }
    }
    set east [lsort -real -index 0 $east]
    set west [lsort -real -decreasing -index 0 $west]
    lappend west [list $root_x $region_root]
    set legs {}
    foreach leg [list $east $west] {
        set nodes {}
        set x $port_x
        foreach entry $leg {
            lassign $entry target_x target
            set count [expr {max(1, int(ceil(abs($target_x - $x) / double($step))))}]
            for {set index 1} {$index < $count} {incr index} {
                lappend nodes [list [expr {$x + ($target_x - $x) * $index / double($count)}] {}]
            }
            lappend nodes [list $target_x $target]
            set x $target_x
        }
        lappend legs $nodes
    }

    set first [new_buffer partition_clock_trunk_port $::env(TRUNK_CELL) $port_x $trunk_y]
    [buffer_pin $first input] connect $port_net
    set port_trunk [odb::dbNet_create $block partition_clock_trunk_net_port]
    $port_trunk setSigType CLOCK
    [buffer_pin $first output] connect $port_trunk
    set index 0
    set branches {}
    set taps {}
    set repeaters 1
    foreach nodes $legs {
        set driver_net $port_trunk
        foreach node $nodes {
            lassign $node x target
            set buffer [new_buffer partition_clock_trunk_$index $::env(TRUNK_CELL) $x $trunk_y]
            [buffer_pin $buffer input] connect $driver_net
            set driver_net [odb::dbNet_create $block partition_clock_trunk_net_$index]
            $driver_net setSigType CLOCK
            [buffer_pin $buffer output] connect $driver_net
            incr repeaters
            if {$target eq $region_root} {
                foreach input $top_loads {
                    $input connect $driver_net
                }
            } elseif {$target ne ""} {
                set branch [new_buffer partition_clock_branch_$index $::env(TRUNK_CELL) $x $branch_y]
                [buffer_pin $branch input] connect $driver_net
                set branch_net [odb::dbNet_create $block partition_clock_branch_net_$index]
                $branch_net setSigType CLOCK
                [buffer_pin $branch output] connect $branch_net
                $target connect $branch_net
                lappend branches [list $target $x $branch_y]
                lappend taps [list $x $driver_net]
            }
            incr index
        }
    }

    # Each register east of the region gets a leaf at the nearest tap.
    set groups [dict create]
    foreach iterm $far_registers {
        set x [lindex [$iterm getAvgXY] 1]
        set nearest [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x)}] $tap}]] 0 1]
        dict lappend groups [lindex $nearest 1] $iterm
    }
    set leaves {}
    set leaf_index 0
    dict for {tap_net iterms} $groups {
        set x [mean [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]]
        set y [mean [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
        set leaf [new_buffer partition_clock_leaf_$leaf_index $::env(LANE_LEAF_CELL) $x $y]
        [buffer_pin $leaf input] connect $tap_net
        set leaf_net [odb::dbNet_create $block partition_clock_leaf_net_$leaf_index]
        $leaf_net setSigType CLOCK
        [buffer_pin $leaf output] connect $leaf_net
        foreach iterm $iterms {
            $iterm connect $leaf_net
        }
        lappend leaves [list [buffer_pin $leaf input] $x $y \
            [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
        incr leaf_index
    }
    puts "partition clock trunk: $repeaters repeaters, [llength $branches] branches"

    # BALANCE
    set registers [lmap pin [all_registers -clock [get_clocks $::env(CORE_CLOCK)] -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
        expr {$master ne "NULL" && [$master isBlock] ? [continue] : $pin}
    }]
    estimate_parasitics -placement
    set targets {}
    foreach entry $branches {
        lassign $entry pin x y
        set master [[[$pin getInst] getMaster] getName]
        lappend targets [expr {[pin_arrival $pin $slow] + [partition_insertion $master $slow]}]
    }
    set own [sample_mean_arrival $registers $slow]
    set target $own
    foreach value $targets {
        set target [expr {max($target, $value)}]
    }
    set own_x $root_x
    set own_y $root_y
    set added 0
    foreach cell $::env(TRUNK_DELAY_CELLS) tolerance {0.15 0.04} {
        set ::env(TRUNK_DELAY_CELL) $cell
        while {$target - $own > $tolerance} {
            set pad [add_delay $top_loads $own_x $own_y]
            set top_loads [list [buffer_pin $pad input]]
            incr added
            estimate_parasitics -placement
            set own [sample_mean_arrival $registers $slow]
        }
        # A delay cell can overshoot; the partitions then follow the
        # level's own registers.
        set target [expr {max($target, $own)}]
        # A delay cell that leaves a leaf or a partition further past the
        # target than it was short of it goes again: a coarse cell
        # overshot by up to 0.4 ns, more than the skew can spare.
        foreach entry $leaves {
            lassign $entry input x y pins
            set gap [expr {$target - [mean [lmap pin $pins {clock_arrival $pin $slow}]]}]
            while {$gap > $tolerance} {
                set pad [add_delay [list $input] $x $y]
                estimate_parasitics -placement
                set after [expr {$target - [mean [lmap pin $pins {clock_arrival $pin $slow}]]}]
                if {-$after > $gap} {
                    remove_delay $pad
                    estimate_parasitics -placement
                    break
                }
                set input [buffer_pin $pad input]
                set gap $after
                incr added
            }
        }
        foreach entry $branches {
            lassign $entry pin x y
            set master [[[$pin getInst] getMaster] getName]
            set insertion [partition_insertion $master $slow]
            set gap [expr {$target - ([pin_arrival $pin $slow] + $insertion)}]
            while {$gap > $tolerance} {
                set pad [add_delay [list $pin] $x $y]
                estimate_parasitics -placement
                set after [expr {$target - ([pin_arrival $pin $slow] + $insertion)}]
                if {-$after > $gap} {
                    remove_delay $pad
                    estimate_parasitics -placement
                    break
                }
                set gap $after
                incr added
            }
        }

        # Whatever a coarse cell left past the target, the others follow
        # in the fine round.
        foreach entry $branches {
            lassign $entry pin x y
            set master [[[$pin getInst] getMaster] getName]
            set target [expr {max($target, [pin_arrival $pin $slow] + [partition_insertion $master $slow])}]
        }
    }
    foreach entry $branches {
        lassign $entry pin x y
        set master [[[$pin getInst] getMaster] getName]
        foreach corner $::env(CORNERS) {
            puts [format "partition clock %s at %s: pin %.3f ns, registers %.3f ns" [[$pin getInst] getName] $corner \
                [pin_arrival $pin $corner] [expr {[pin_arrival $pin $corner] + [partition_insertion $master $corner]}]]
        }
    }
    foreach corner $::env(CORNERS) {
        puts [format "partition clock: own registers at %s %.3f ns" $corner [sample_mean_arrival $registers $corner]]
    }
    puts "partition clock: $added delay buffers, target [format %.3f $target] ns at $slow"
}
