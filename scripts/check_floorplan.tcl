set level $::env(LEVEL)
set halo $::env(HALO_UM)
set channel $::env(CHANNEL_UM)
set partition $::env(PARTITION)
set failures 0

proc report {status rule text} {
    global failures
    puts [format "%-4s %-16s %s" $status $rule $text]
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {box by} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}

# Area of the union of boxes, clipped to a frame, by cutting the frame
# along every box edge.
proc union_area {boxes frame} {
    lassign $frame fx1 fy1 fx2 fy2
    set xs [list $fx1 $fx2]
    set ys [list $fy1 $fy2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs [expr {min(max($x1, $fx1), $fx2)}] [expr {min(max($x2, $fx1), $fx2)}]
        lappend ys [expr {min(max($y1, $fy1), $fy2)}] [expr {min(max($y2, $fy1), $fy2)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y1 [lindex $ys $j]
            set y2 [lindex $ys $j+1]
            set cx [expr {($x1 + $x2) / 2}]
            set cy [expr {($y1 + $y2) / 2}]
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$cx > $bx1 && $cx < $bx2 && $cy > $by1 && $cy < $by2} {
                    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
                    break
                }
            }
        }
    }
    return $area
}

# LOAD
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] \
            && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
    }
}
set srams [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $partition ? [continue] : $inst}
}]

# ROUTING LAYERS
# The flow's top signal layer and every signal pin stay at or under the
# locked limit of the level.
set limits [open signoff/$level.limits.toml]
set top_layer ""
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer]} break
}
close $limits
if {$top_layer eq ""} {
    report FAIL layers "no top_layer in signoff/$level.limits.toml"
} else {
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set setting [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
    if {$setting > $limit} {
        report FAIL layers "flow routes signals up to $::env(MAX_LAYER), above $top_layer"
    } else {
        report PASS layers "flow routes signals up to $::env(MAX_LAYER), limit $top_layer"
    }

    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} continue
            if {[[$decoder getLayer] getRoutingLevel] > $limit} {
                lappend high [$net getName]
                break
            }
        }
    }
    if {[llength $high]} {
        report FAIL layers "signal pins or wires above $top_layer: [lrange [lsort -unique $high] 0 4]"
    } else {
        report PASS layers "no signal pin above $top_layer; $wired signal nets wired"
    }
}

# PIN SIDES
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [box_um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]]
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc side_of {name} {
    global die_x1 die_y1 die_x2 die_y2
    set place [pin_place $name]
    if {$place eq ""} {
        return none
    }
    lassign $place x y
    set edge 1.0
    if {$y >= $die_y2 - $edge} { return north }
    if {$y <= $die_y1 + $edge} { return south }
    if {$x <= $die_x1 + $edge} { return west }
    if {$x >= $die_x2 - $edge} { return east }
    return inside
}

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set wrong {}
set rules {}
if {$level eq $partition} {
    set rules {
        lane_* north
        dn_in_* west up_out_* west
        dn_out_* east up_in_* east
        core_clk south core_rst_n south up_stall south scan_* south
    }
} else {
    set rules {
        lane* north
        axi_* south apb_* south core_clk south core_rst_n south scan_* south
    }
}
set counted 0
foreach {pattern side} $rules {
    foreach name [ports_like $pattern] {
        incr counted
        set found [side_of $name]
        if {$found ne $side} {
            lappend wrong "$name on $found, not $side"
        }
    }
}
set unruled [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    set ruled 0
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} { set ruled 1 }
    }
    expr {$ruled || [$bterm getSigType] in {POWER GROUND} ? [continue] : $name}
}]
if {[llength $unruled]} {
    lappend wrong "no side rule for [lrange $unruled 0 4]"
}

# Chain partners at one height, and the top's pins where the plan puts them.
if {$level eq $partition} {
    foreach name [concat [ports_like dn_in_*] [ports_like up_out_*]] {
        set partner [string map {dn_in_ dn_out_ up_out_ up_in_} $name]
        set here [pin_place $name]
        set there [pin_place $partner]
        if {$there eq "" || abs([lindex $here 1] - [lindex $there 1]) > 0.001} {
            lappend wrong "$name and $partner not at one height"
        }
    }
} else {
    foreach name [concat [ports_like axi_*] [ports_like apb_*]] {
        if {[lindex [pin_place $name] 0] > $::env(TOP_REGION_UM)} {
            lappend wrong "$name east of the top region"
        }
    }
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $partition} continue
        if {![regexp {(\d+)$} [$inst getName] -> lane]} continue
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        foreach name [ports_like lane${lane}_*] {
            set x [lindex [pin_place $name] 0]
            if {$x < $x1 || $x > $x2} {
                lappend wrong "$name not above [$inst getName]"
            }
        }
    }
}
if {[llength $wrong]} {
    report FAIL "pin sides" "[llength $wrong] faults: [lrange $wrong 0 4]"
} else {
    report PASS "pin sides" "$counted pins on their edges"
}

# MACROS
# Inside the core, apart, in an orientation that keeps the SRAMs' Metal4
# supply pins upright (R0 or MX; others must be shown at global route),
# with the pin edge facing a channel of logic rather than a die edge or
# the back of another macro.
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    lassign $core cx1 cy1 cx2 cy2
    if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
        lappend wrong "$name outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            lappend wrong "$name overlaps [$other getName]"
        }
    }
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name is not fixed"
    }
    if {$inst in $srams} {
        if {$orient ni {R0 MX}} {
            lappend wrong "$name in $orient"
            continue
        }
        set reach [expr {$channel / 2.0}]
        if {$orient eq "R0"} {
            set facing [list $x1 [expr {$y1 - $reach}] $x2 $y1]
        } else {
            set facing [list $x1 $y2 $x2 [expr {$y2 + $reach}]]
        }
        lassign $facing fx1 fy1 fx2 fy2
        if {$fy1 < $cy1 || $fy2 > $cy2} {
            lappend wrong "$name faces the die edge"
        }
        foreach other $macros {
            if {$other ne $inst && [overlaps $facing [box_um [$other getBBox]]]} {
                lappend wrong "$name faces [$other getName] at under $reach um"
            }
        }
    } elseif {$orient ne "R0"} {
        lappend wrong "$name in $orient"
    }
}
if {[llength $srams] == 0} {
    report FAIL macros "no SRAM found"
} elseif {[llength $wrong]} {
    report FAIL macros "[llength $wrong] faults: [lrange $wrong 0 4]"
} else {
    report PASS macros "[llength $macros] macros inside the core, apart, pins facing open channels"
}

# KEEP-OUTS
# No row and no cell within the halo of a macro; in the partition, at least
# two SRAMs stand inside the core with their halo free all round.
set wrong {}
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
foreach inst $macros {
    set keepout [grow [box_um [$inst getBBox]] [expr {$halo - 0.01}]]
    foreach row $rows {
        if {[overlaps $keepout $row]} {
            lappend wrong "row in the halo of [$inst getName]"
            break
        }
    }
    foreach cell $cells {
        if {[overlaps $keepout [box_um [$cell getBBox]]]} {
            lappend wrong "[$cell getName] in the halo of [$inst getName]"
        }
    }
}
set inside 0
foreach inst $srams {
    set keepout [grow [box_um [$inst getBBox]] $halo]
    lassign $keepout x1 y1 x2 y2
    lassign $core cx1 cy1 cx2 cy2
    if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} continue
    set clear 1
    foreach other $macros {
        if {$other ne $inst && [overlaps $keepout [box_um [$other getBBox]]]} { set clear 0 }
    }
    incr inside $clear
}
if {$level eq $partition && $inside < 2} {
    lappend wrong "only $inside SRAMs inside with halos all round"
}
if {[llength $wrong]} {
    report FAIL keep-outs "[llength $wrong] faults: [lrange $wrong 0 4]"
} else {
    report PASS keep-outs "halo $halo um clear around [llength $macros] macros; $inside SRAMs inside with halos all round"
}

# CHAIN BAND
# No macro crosses the band that the chain pins span, across the whole
# partition.
if {$level eq $partition} {
    set heights [lmap name [concat [ports_like dn_in_*] [ports_like up_out_*]] { lindex [pin_place $name] 1 }]
    if {[llength $heights] == 0} {
        report FAIL "chain band" "no chain pins found"
    } else {
        set band [list $die_x1 [tcl::mathfunc::min {*}$heights] $die_x2 [tcl::mathfunc::max {*}$heights]]
        set crossing [lmap inst $macros {
            expr {[overlaps $band [box_um [$inst getBBox]]] ? [$inst getName] : [continue]}
        }]
        if {[llength $crossing]} {
            report FAIL "chain band" "macros in the band [lrange $band 1 1] to [lrange $band 3 3] um: $crossing"
        } else {
            report PASS "chain band" [format "%.2f to %.2f um free of macros" [lindex $band 1] [lindex $band 3]]
        }
    }
} else {
    report N/A "chain band" "the top has no chain pins of its own"
}

# UTILIZATION
# Standard cells over the core outside the macros and their halos.
set cell_area 0.0
foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $core cx1 cy1 cx2 cy2
set blocked [union_area [lmap inst $macros { grow [box_um [$inst getBBox]] $halo }] $core]
set free [expr {($cx2 - $cx1) * ($cy2 - $cy1) - $blocked}]
if {$free <= 0} {
    report FAIL utilization "no free core area"
} else {
    set utilization [expr {$cell_area / $free}]
    set low [expr {$::env(UTIL_TARGET) - $::env(UTIL_TOLERANCE)}]
    set high [expr {$::env(UTIL_TARGET) + $::env(UTIL_TOLERANCE)}]
    # The partition's figure counts once it is routed; the top region's
    # and a placed partition's are held to the limit only.
    if {$level eq $partition && $::env(ROUTED)} {
        set text [format "%.1f%% (%.0f um2 of cells in %.0f um2; %.0f%% to %.0f%%)" \
            [expr {100 * $utilization}] $cell_area $free [expr {100 * $low}] [expr {100 * $high}]]
        report [expr {$utilization < $low || $utilization > $high ? "FAIL" : "PASS"}] utilization $text
    } else {
        set text [format "%.1f%% (%.0f um2 of cells in %.0f um2; limit %.0f%%)" \
            [expr {100 * $utilization}] $cell_area $free [expr {100 * $::env(UTIL_MAX)}]]
        report [expr {$utilization > $::env(UTIL_MAX) ? "FAIL" : "PASS"}] utilization $text
    }
}

# OUTLINE
# The block is a strip along the chip's north edge, and the channels
# beside its partitions are no wider than the limit: from the top region
# to the first partition, between partitions, and from the last one to the
# core's east edge.
if {$level ne $partition} {
    set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
    report [expr {$aspect < $::env(ASPECT_MIN) || $aspect > $::env(ASPECT_MAX) ? "FAIL" : "PASS"}] outline \
        [format "die %.2f x %.2f um, %.2f:1 (%s to %s)" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
            $aspect $::env(ASPECT_MIN) $::env(ASPECT_MAX)]
    set blocks [lsort -real -index 0 [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq $partition ? [box_um [$inst getBBox]] : [continue]}
    }]]
    if {![llength $blocks]} {
        report FAIL channels "no partition found"
    } else {
        set edges [list [expr {$cx1 + $::env(TOP_REGION_UM)}]]
        foreach box $blocks {
            lappend edges [lindex $box 0] [lindex $box 2]
        }
        lappend edges $cx2
        set widths [lmap {west east} $edges {expr {$east - $west}}]
        set widest [tcl::mathfunc::max {*}$widths]
        report [expr {$widest > $::env(CHANNEL_LIMIT_UM) + 0.001 ? "FAIL" : "PASS"}] channels \
            [format "%d channels, widest %.2f um (limit %s um)" [llength $widths] $widest $::env(CHANNEL_LIMIT_UM)]
    }
}

# SCAN CHAINS
# Buffers, delay cells and inverters may stand in a link; the shift
# simulation checks the chain's polarity. A chain is stitched once its scan input reaches a scan flop's SCD pin or
# a partition's scan input; until then the rule does not apply. A stitched
# chain must run from scan_in[i] through scan flops and partitions to
# scan_out[i].
proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dly|inv)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[next_scan_pins $out]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
        }
    }
    return 0
}

set stitched 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [next_scan_pins $net]] == 0} continue
    incr stitched
    set length 0
    set partitions 0
    set seen [dict create]
    while {1} {
        set next [next_scan_pins $net]
        if {[llength $next] != 1} {
            if {![reaches_port $net "scan_out\[$chain\]"]} {
                lappend broken "chain $chain ends after $length flops and $partitions partitions"
            }
            break
        }
        set flop [[lindex $next 0] getInst]
        set pin [[[lindex $next 0] getMTerm] getName]
        if {[dict exists $seen [$flop getName]/$pin]} {
            lappend broken "chain $chain loops at [$flop getName]"
            break
        }
        dict set seen [$flop getName]/$pin 1
        if {[[$flop getMaster] isBlock]} {
            set net [[$flop findITerm [string map {scan_in scan_out} $pin]] getNet]
            incr partitions
        } else {
            incr length
            set net [[$flop findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$flop getName]"
            break
        }
    }
}
if {$stitched == 0} {
    report N/A "scan chains" "not stitched yet: no scan input reaches a scan flop"
} elseif {[llength $broken]} {
    report FAIL "scan chains" "$stitched stitched, faults: [lrange $broken 0 4]"
} else {
    report PASS "scan chains" "$stitched chains run from scan_in to scan_out"
}

# A FAIL, or an error in any rule above, ends with exit status 1.
if {$failures} {
    puts "floorplan check of $level: $failures rules failed"
    exit 1
}
puts "floorplan check of $level: no rule failed"
