source flow/load.tcl
source flow/macro_clock.tcl
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]
set level $::env(LEVEL)
set reports $::env(REPORT_DIR)

# CHAIN ASSIGNMENT
# Chain k shifts from scan_in[k] to scan_out[k] on the clock port named
# here. Chains that share a clock split its flops by location.
set chain_clocks {
    dei_chan {0 core_clk 1 lane_clk}
    dei_top {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 lane0_clk 5 lane1_clk 6 lane2_clk
        7 lane3_clk 8 apb_clk}
}
set port_buffer sg13g2_buf_2

# NET TRACING
proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A buffer, an inverter or a clock gate passes one input pin to its output;
# the result is {input output}, or empty for any other cell.
proc pass_pins {inst} {
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        switch [$iterm getIoType] {
            INPUT {lappend inputs $iterm}
            OUTPUT {lappend outputs $iterm}
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [concat $inputs $outputs]
    }
    return {}
}

proc inverts {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

# The net's driver as {iterm ITERM} or {port BTERM}, or empty.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

# Back from a net through buffers, inverters and clock gates to the first
# other driver: {kind term inversions passed_cells}, kind iterm, port or none.
proc trace_back {net} {
    set inversions 0
    set passed {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq {}} break
        lassign $driver kind term
        if {$kind eq "port"} {
            return [list port $term $inversions $passed]
        }
        set inst [$term getInst]
        set pins [pass_pins $inst]
        if {$pins eq {} || [pin_name [lindex $pins 1]] ne [pin_name $term]} {
            return [list iterm $term $inversions $passed]
        }
        lappend passed $inst
        incr inversions [inverts $inst]
        set net [[lindex $pins 0] getNet]
    }
    return [list none NULL $inversions $passed]
}

# Pins and output ports that a net reaches through buffers and inverters,
# each as {iterm ITERM} or {port BTERM}.
proc trace_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pins [pass_pins [$iterm getInst]]
        if {$pins ne {} && [pin_name [lindex $pins 0]] eq [pin_name $iterm]
            && [[lindex $pins 1] getNet] ne "NULL"} {
            lappend loads {*}[trace_loads [[lindex $pins 1] getNet]]
        } else {
            lappend loads [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

proc port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

proc center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_port {net} {
    global clock_of_net
    set name [$net getName]
    if {![dict exists $clock_of_net $name]} {
        lassign [trace_back $net] kind term inversions
        if {$kind ne "port"} {
            set clock "no clock port ([$net getName])"
        } elseif {$inversions % 2} {
            set clock "[$term getName] falling"
        } else {
            set clock [$term getName]
        }
        dict set clock_of_net $name $clock
    }
    return [dict get $clock_of_net $name]
}

proc scd_links {net} {
    return [lmap load [trace_loads $net] {
        lassign $load kind term
        expr {$kind eq "iterm" && [pin_name $term] eq "SCD" && [is_scan_flop [$term getInst]] ? [continue] : $load}
    }]
}

# SCAN FLOPS BY CLOCK
set clock_of_net [dict create]
set flops_of_clock [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops_of_clock $clock $inst
    dict set clock_of $inst $clock
}

# FOLLOWERS
# A flop whose output reaches nothing but the data pin of one other flop of
# its clock keeps that flop right behind it in the chain. A synchronizer's
# first stage then shifts into its own second stage and never ends a chain,
# where the crossing check would count the scan output as a second load.
set follower [dict create]
set leader [dict create]
dict for {inst clock} $clock_of {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        error "scan: [$inst getName] has no driven Q"
    }
    set loads [scd_links [$q getNet]]
    if {[llength $loads] != 1} continue
    lassign [lindex $loads 0] kind term
    if {$kind ne "iterm" || [pin_name $term] ne "D"} continue
    set next [$term getInst]
    if {$next eq $inst || ![dict exists $clock_of $next] || [dict get $clock_of $next] ne $clock} continue
    dict set follower $inst $next
    dict set leader $next $inst
}

# Units are runs of followers; a ring of them is cut anywhere.
set units_of_clock [dict create]
set placed [dict create]
dict for {clock flops} $flops_of_clock {
    set heads [lmap inst $flops {expr {[dict exists $leader $inst] ? [continue] : $inst}}]
    lappend heads {*}$flops
    foreach head $heads {
        if {[dict exists $placed $head]} continue
        set unit {}
        for {set inst $head} {$inst ne "" && ![dict exists $placed $inst]} {} {
            lappend unit $inst
            dict set placed $inst 1
            set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}]
        }
        dict lappend units_of_clock $clock $unit
    }
}

# CHAIN ENDS
# A chain whose scan input runs into a partition pin puts this level's
# flops behind the partition's chain, between its scan output and the
# level's, so that every partition pin keeps the driver that the RTL gives
# it. Otherwise the chain ends on its scan output, which synthesis has
# tied off.
if {![dict exists $chain_clocks $level]} {
    error "scan: no chain assignment for $level"
}
set chains [dict get $chain_clocks $level]
set chains_of_clock [dict create]
foreach {index clock} $chains {
    set scan_in [port "scan_in\[$index\]"]
    set scan_out [port "scan_out\[$index\]"]
    set loads [trace_loads [$scan_in getNet]]
    lassign [trace_back [$scan_out getNet]] kind term inversions
    set chain [dict create clock $clock scan_in $scan_in scan_out $scan_out start [center $scan_in] sweep {}]

    if {[llength $loads] == 0} {
        if {$kind ne "iterm" || ![string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            error "scan: scan_out\[$index\] is driven by neither a tie cell nor a partition"
        }
        set driver [lindex [net_driver [$scan_out getNet]] 1]
        set buffer [$driver getInst]
        if {[pass_pins $buffer] eq {} || [inverts $buffer]
            || [llength [[$scan_out getNet] getITerms]] != 1} {
            error "scan: scan_out\[$index\] has no port buffer of its own"
        }
        dict set chain end_pin [lindex [pass_pins $buffer] 0]
        dict set chain end [center $scan_out]
        dict set chain partition ""
        set passed [lindex [trace_back [[lindex [pass_pins $buffer] 0] getNet]] 3]
        dict set chain sweep [lappend passed [$term getInst]]
    } elseif {[llength $loads] == 1 && [lindex $loads 0 0] eq "iterm"
              && [[[[lindex $loads 0 1] getInst] getMaster] isBlock]} {
        set pin [lindex $loads 0 1]
        set partition [$pin getInst]
        if {![regexp {^scan_in\[(\d+)\]$} [pin_name $pin] -> inner]} {
            error "scan: scan_in\[$index\] reaches [$partition getName]/[pin_name $pin]"
        }
        if {$kind ne "iterm" || [$term getInst] ne $partition || [pin_name $term] ne "scan_out\[$inner\]"} {
            error "scan: scan_out\[$index\] does not come from [$partition getName]/scan_out\[$inner\]"
        }
        set partition_chains [dict get $chain_clocks [[$partition getMaster] getName]]
        set inner_clock [[$partition findITerm [dict get $partition_chains $inner]] getNet]
        if {[clock_port $inner_clock] ne $clock} {
            error "scan: chain $index is on $clock, but [$partition getName] chain $inner on [clock_port $inner_clock]"
        }
        set port_side [lindex [lindex [trace_back [$scan_out getNet]] 3] 0]
        if {$port_side eq "" || [inverts $port_side] || [llength [[$scan_out getNet] getITerms]] != 1} {
            error "scan: scan_out\[$index\] has no port buffer of its own"
        }
        dict set chain end_pin [lindex [pass_pins $port_side] 0]
        dict set chain start [center $term]
        dict set chain end [center $scan_out]
        dict set chain partition [list $partition $inner]
    } else {
        error "scan: scan_in\[$index\] reaches [llength $loads] loads, not one partition pin"
    }
    dict set chain_info $index $chain
    dict lappend chains_of_clock $clock $index
}

dict for {clock flops} $flops_of_clock {
    if {![dict exists $chains_of_clock $clock]} {
        error "scan: [llength $flops] flops on $clock belong to no chain"
    }
}

# ORDER BY LOCATION
proc unit_ends {unit} {
    lassign [[lindex $unit 0] getLocation] x0 y0
    lassign [[lindex $unit end] getLocation] x1 y1
    return [list $x0 $y0 $x1 $y1]
}

# Wire of an order from start to end, by each unit's first and last flop.
proc path_length {order ends start end} {
    lassign $start x y
    set length 0
    foreach index $order {
        lassign [lindex $ends $index] x0 y0 x1 y1
        incr length [expr {abs($x0 - $x) + abs($y0 - $y)}]
        set x $x1
        set y $y1
    }
    lassign $end x1 y1
    return [expr {$length + abs($x1 - $x) + abs($y1 - $y)}]
}

# Serpentine over bands of rows (or columns), from each corner and with
# three band heights about the one that balances travel along the bands
# against travel across them; the shortest order with its ends wins. The
# result is {length units}.
proc serpentine {units start end} {
    set ends [lmap unit $units {unit_ends $unit}]
    if {[llength $units] < 2} {
        return [list [path_length [expr {[llength $units] ? 0 : {}}] $ends $start $end] $units]
    }
    set best {}
    foreach swap {0 1} {
        set coords [lmap point $ends {expr {$swap ? [lreverse [lrange $point 0 1]] : [lrange $point 0 1]}}]
        set us [lmap point $coords {lindex $point 0}]
        set vs [lmap point $coords {lindex $point 1}]
        set umin [tcl::mathfunc::min {*}$us]
        set umax [tcl::mathfunc::max {*}$us]
        set vmin [tcl::mathfunc::min {*}$vs]
        set vmax [tcl::mathfunc::max {*}$vs]
        set balanced [expr {sqrt(3.0 * max($umax - $umin, 1) * max($vmax - $vmin, 1) / [llength $units])}]
        foreach scale {0.5 1.0 2.0} {
            set band [expr {max(1.0, $scale * $balanced)}]
            foreach flip_u {0 1} {
                foreach flip_v {0 1} {
                    set keyed {}
                    set index 0
                    foreach point $coords {
                        lassign $point u v
                        if {$flip_u} {set u [expr {$umax + $umin - $u}]}
                        if {$flip_v} {set v [expr {$vmax + $vmin - $v}]}
                        set row [expr {int(($v - $vmin) / $band)}]
                        set along [expr {$row % 2 ? $umax - $u : $u - $umin}]
                        lappend keyed [list [expr {wide($row) * (wide($umax - $umin) + 1) + $along}] $index]
                        incr index
                    }
                    set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
                    foreach candidate [list $order [lreverse $order]] {
                        set length [path_length $candidate $ends $start $end]
                        if {$best eq {} || $length < [lindex $best 0]} {
                            set best [list $length $candidate]
                        }
                    }
                }
            }
        }
    }
    return [list [lindex $best 0] [lmap index [lindex $best 1] {lindex $units $index}]]
}

# Chains that share a clock take slices of its units along the axis on
# which their ends lie furthest apart, in the order of those ends.
dict for {clock indices} $chains_of_clock {
    set units [expr {[dict exists $units_of_clock $clock] ? [dict get $units_of_clock $clock] : {}}]
    set ends [lmap index $indices {dict get $chain_info $index end}]
    set xs [lmap end $ends {lindex $end 0}]
    set ys [lmap end $ends {lindex $end 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set indices [lmap item [lsort -integer -index 0 [lmap index $indices end $ends {list [lindex $end $axis] $index}]] {
        lindex $item 1
    }]
    set units [lsort -integer -index $axis [lmap unit $units {list {*}[lrange [unit_ends $unit] 0 1] $unit}]]
    set units [lmap item $units {lindex $item 2}]
    set total [tcl::mathop::+ 0 {*}[lmap unit $units {llength $unit}]]
    set taken 0
    set slice 0
    set slices [dict create]
    foreach unit $units {
        while {$slice < [llength $indices] - 1 && $taken >= ($slice + 1) * $total / double([llength $indices])} {
            incr slice
        }
        dict lappend slices [lindex $indices $slice] $unit
        incr taken [llength $unit]
    }
    foreach index $indices {
        set own [expr {[dict exists $slices $index] ? [dict get $slices $index] : {}}]
        if {$own eq {} && [dict get $chain_info $index partition] eq ""} {
            error "scan: chain $index on $clock has no flops"
        }
        lassign [serpentine $own [dict get $chain_info $index start] [dict get $chain_info $index end]] \
            length order
        dict set chain_info $index units $order
        dict set chain_info $index wire [expr {$own eq {} ? 0 : $length}]
    }
}

# STITCHING
# A chain with flops of its own takes the scan input through a new port
# buffer; the wires that ran from the port to the partition, and the tie
# cells and buffers that held a scan output, are removed.
proc sweep {insts} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $insts {
            set outputs [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
            set used 0
            foreach output $outputs {
                set net [$output getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set used 1
                }
            }
            if {$used} {
                lappend kept $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set changed 1
        }
        set insts $kept
    }
    return $removed
}

set swept {}
set port_buffers 0
foreach {index clock} $chains {
    set chain [dict get $chain_info $index]
    set units [dict get $chain units]
    if {$units eq {}} continue
    set end_pin [dict get $chain end_pin]
    set scan_in [dict get $chain scan_in]
    if {[dict get $chain partition] ne ""} {
        set link [$end_pin getNet]
    } else {
        lappend swept {*}[dict get $chain sweep]
        set link [$scan_in getNet]
    }
    $end_pin disconnect
    foreach unit $units {
        foreach inst $unit {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $link
            set link [[$inst findITerm Q] getNet]
        }
    }
    $end_pin connect $link
    if {[dict get $chain partition] ne ""} continue

    insert_buffer -buffer_cell $port_buffer -net [[$scan_in getNet] getName] \
        -buffer_name scan_in${index}_buffer -net_name scan_in${index}_buffered
    incr port_buffers

    # At the top a chain's first register stands by its pin and clocks up
    # to 0.4 ns after the mean arrival that the shift mode's input hold
    # counts from, so a delay cell follows the port buffer.
    if {$::env(LEVEL) ne $::env(PARTITION)} {
        set first [lindex [lindex $units 0] 0]
        insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -net [[[$first findITerm SCD] getNet] getName] \
            -buffer_name scan_in${index}_delay -net_name scan_in${index}_delayed
        # Repair, which sees no shift mode, would size it down to a buffer.
        [[[[$first findITerm SCD] getNet] getFirstOutput] getInst] setDoNotTouch 1
    }
}
puts "scan: removed [sweep [lsort -unique $swept]] cells of the former scan wires, added $port_buffers input buffers"

# REPAIR AND LEGALIZATION
# Only the nets that the stitching changed are repaired; every other net
# keeps the buffering that placement gave it for timing, and is held by a
# dont_touch for the length of the repair.
set stitched_nets [dict create]
foreach {index clock} $chains {
    foreach unit [dict get $chain_info $index units] {
        foreach inst $unit {
            dict set stitched_nets [[$inst findITerm SCD] getNet] 1
        }
    }
    dict set stitched_nets [[dict get $chain_info $index scan_in] getNet] 1
    dict set stitched_nets [[dict get $chain_info $index end_pin] getNet] 1
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $stitched_nets $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
estimate_parasitics -placement
repair_design
foreach net $held {
    $net setDoNotTouch 0
}

# A chain link adds a load to the flop that it leaves, and the down chain's
# output registers lost up to 0.5 ns to it, so setup is repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# CHECKS
# Every chain is traced back from its scan output through the netlist as
# it now stands, and must hold exactly the order that was stitched.
set problems {}
set chain_of [dict create]
set traced [dict create]
foreach {index clock} $chains {
    set chain [dict get $chain_info $index]
    set scan_in [dict get $chain scan_in]
    set elements {}
    set inversions 0
    set net [[dict get $chain scan_out] getNet]
    while 1 {
        lassign [trace_back $net] kind term steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$term ne $scan_in} {
                lappend problems "chain $index starts at [$term getName]"
            }
            break
        }
        if {$kind ne "iterm"} {
            lappend problems "chain $index is open before [lindex $elements 0]"
            break
        }
        set inst [$term getInst]
        if {[is_scan_flop $inst] && [pin_name $term] eq "Q"} {
            if {[dict exists $chain_of $inst]} {
                lappend problems "[$inst getName] is in chains [dict get $chain_of $inst] and $index"
                break
            }
            dict set chain_of $inst $index
            set elements [linsert $elements 0 [list flop $inst]]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} [pin_name $term] -> inner]} {
            set elements [linsert $elements 0 [list partition $inst $inner]]
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } else {
            lappend problems "chain $index runs through [$inst getName]/[pin_name $term]"
            break
        }
        if {$net eq "NULL"} {
            lappend problems "chain $index has an open scan input at [lindex $elements 0 1]"
            break
        }
    }

    set stitched [lmap inst [concat {*}[dict get $chain units]] {list flop $inst}]
    if {[dict get $chain partition] ne ""} {
        set stitched [linsert $stitched 0 [list partition {*}[dict get $chain partition]]]
    }
    if {$elements ne $stitched} {
        lappend problems "chain $index as traced differs from the stitched order"
    }
    foreach element $elements {
        if {[lindex $element 0] eq "flop" && [dict get $clock_of [lindex $element 1]] ne $clock} {
            lappend problems "chain $index on $clock holds [[lindex $element 1] getName] on [dict get $clock_of [lindex $element 1]]"
        }
    }
    set units [dict get $chain units]
    if {$units ne {} && [dict exists $follower [lindex $units end end]]} {
        lappend problems "chain $index ends on [[lindex $units end end] getName], which feeds a single flop"
    }
    dict set traced $index [list $elements $inversions]
}

foreach inst [dict keys $clock_of] {
    set scd [[$inst findITerm SCD] getNet]
    if {$scd eq [[$inst findITerm Q] getNet]} {
        lappend problems "[$inst getName] still shifts its own output"
    } elseif {![dict exists $chain_of $inst]} {
        lappend problems "[$inst getName] is in no chain"
    }
}

# The scan enable must reach every scan flop and clock gate through a tree
# of buffers and inverters, at the true polarity.
set enable_sinks 0
set enable_cells 0
set enable_fanout 0
set pending [list [list [[port scan_en] getNet] 0]]
set enabled [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set pins [pass_pins $inst]
        if {$pins ne {} && [$inst findITerm GCLK] eq "NULL"} {
            incr enable_cells
            lappend pending [list [[lindex $pins 1] getNet] [expr {$inversions + [inverts $inst]}]]
        } elseif {[pin_name $iterm] eq "SCE"} {
            incr enable_sinks
            if {$inversions % 2} {
                lappend problems "scan_en reaches [$inst getName]/SCE inverted"
            }
            dict set enabled $inst 1
        }
    }
}
foreach inst [dict keys $clock_of] {
    if {![dict exists $enabled $inst]} {
        lappend problems "scan_en does not reach [$inst getName]/SCE"
    }
}

if {[llength $problems]} {
    puts [join [lrange $problems 0 49] \n]
    error "scan: [llength $problems] problems in the stitched chains"
}

# CHAIN LIST AND REPORT
# The list gives each chain's flops in shift order, the first to take
# scan_in first; a partition line stands for that partition's own chain.
set list_file [open [file rootname $::env(DB_OUT)]_chains.tsv w]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-5s %-10s %6s %-18s %-40s %s" chain clock length partition "first flop" "last flop"]
foreach {index clock} $chains {
    lassign [dict get $traced $index] elements inversions
    set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [[lindex $element 1] getName] : [continue]}}]
    set partition [lmap element $elements {
        expr {[lindex $element 0] eq "partition" ? "[[lindex $element 1] getName] chain [lindex $element 2]" : [continue]}
    }]
    puts $list_file [join [list chain $index $clock "scan_in\[$index\]" "scan_out\[$index\]" [expr {$inversions % 2}]] \t]
    set position 0
    foreach element $elements {
        incr position
        if {[lindex $element 0] eq "flop"} {
            puts $list_file [join [list flop $index $position [[lindex $element 1] getName]] \t]
        } else {
            puts $list_file [join [list partition $index $position [[lindex $element 1] getName] [lindex $element 2]] \t]
        }
    }
    puts $report [format "%-5s %-10s %6d %-18s %-40s %s" $index $clock [llength $flops] \
        [expr {$partition eq "" ? "-" : [join $partition]}] \
        [expr {[llength $flops] ? [lindex $flops 0] : "-"}] [expr {[llength $flops] ? [lindex $flops end] : "-"}]]
}
close $list_file

set link_length [tcl::mathop::+ 0 {*}[lmap {index clock} $chains {dict get $chain_info $index wire}]]
puts $report ""
puts $report "Lengths count this level's flops; a partition's own chain comes before them."
puts $report "scan flops: [dict size $clock_of], followers kept together: [dict size $follower]"
puts $report [format "chain wire estimate (Manhattan, placed flops): %.0f um" \
    [expr {$link_length / double([$block getDbUnitsPerMicron])}]]
puts $report "scan_en: $enable_sinks SCE pins through $enable_cells buffers and inverters, largest fanout $enable_fanout"
close $report
puts [exec cat $reports/scan_chains.txt]

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/stitch_area.txt
report_worst_slack -max > $reports/stitch_timing.txt
report_tns >> $reports/stitch_timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/stitch_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/stitch_electrical.txt

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
write_verilog [file rootname $::env(DB_OUT)].v
