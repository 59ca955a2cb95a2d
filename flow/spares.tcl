# Spare cell groups, sourced by the placement stage after global placement
# and before the reset and scan enable trees are planned, so that those
# trees and the clock tree take the spare flip-flops like any core flop.

# GROUP PLACES
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_halo [expr {round($::env(HALO_UM) * $spare_dbu)}]

# Boxes that no group may sit on: every macro and partition, with its halo.
set spare_keepouts [lmap inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
        [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]
}]

# Free stretches along y at x, as {bottom top} pairs within the core.
proc spare_free_spans {x} {
    global spare_keepouts spare_core
    set spans [list [list [$spare_core yMin] [$spare_core yMax]]]
    foreach box $spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        set next {}
        foreach span $spans {
            lassign $span bottom top
            if {$y1 <= $bottom || $y0 >= $top} {
                lappend next $span
                continue
            }
            if {$y0 > $bottom} {lappend next [list $bottom $y0]}
            if {$y1 < $top} {lappend next [list $y1 $top]}
        }
        set spans $next
    }
    return $spans
}

# A point on a macro moves along y into the nearest free stretch: into the
# SRAM channel beside it, where the clock stage pulls the read registers.
proc spare_clear_point {x y} {
    global spare_dbu
    set margin [expr {round(20 * $spare_dbu)}]
    set best {}
    foreach span [spare_free_spans $x] {
        lassign $span bottom top
        if {$y >= $bottom && $y <= $top} {
            return $y
        }
        if {$top - $bottom < 2 * $margin} {
            set inside [expr {($bottom + $top) / 2}]
        } else {
            set inside [expr {min(max($y, $bottom + $margin), $top - $margin)}]
        }
        set distance [expr {abs($inside - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inside]
        }
    }
    if {$best eq {}} {
        error "spares: no free row at x [expr {$x / double($spare_dbu)}] um"
    }
    return [lindex $best 1]
}

# A grid of columns by rows over the die, a group at the centre of each
# of its cells; or rows at given heights, each with its own columns of
# SPARE_COLUMNS_UM.
set spare_points {}
set spare_die [$spare_block getDieArea]
if {[llength $::env(SPARE_GRID)]} {
    lassign $::env(SPARE_GRID) spare_columns spare_rows
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            if {"${row}_$column" in $::env(SPARE_OMIT)} continue
            set x [expr {round(($column + 0.5) * [$spare_die dx] / double($spare_columns))}]
            set y [expr {round(($row + 0.5) * [$spare_die dy] / double($spare_rows))}]
            lappend spare_points [list spare_${row}_$column $x [spare_clear_point $x $y]]
        }
    }
}
foreach {row y_um columns} $::env(SPARE_ROWS) {
    foreach column [split $columns /] {
        set x [expr {round([lindex $::env(SPARE_COLUMNS_UM) $column] * $spare_dbu)}]
        set y [expr {round($y_um * $spare_dbu)}]
        lappend spare_points [list spare_${row}_$column $x [spare_clear_point $x $y]]
    }
}

# At the top, row 0 holds a group in the south band beside each
# partition's stall flops, west of its up_stall pin. The columns count on
# from the last of SPARE_COLUMNS_UM.
if {[llength $::env(SPARE_BAND)]} {
    lassign $::env(SPARE_BAND) band_y_um band_offset_um
    set column [llength $::env(SPARE_COLUMNS_UM)]
    set partitions [lsort [lmap inst [$spare_block getInsts] {
        expr {[[$inst getMaster] getName] eq $::env(PARTITION) ? [$inst getName] : [continue]}
    }]]
    if {![llength $partitions]} {
        error "spares: no partitions for the south band's groups"
    }
    foreach partition $partitions {
        set pin [[[$spare_block findInst $partition] findITerm up_stall] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 + round($band_offset_um * $spare_dbu)}]
        lappend spare_points [list spare_0_$column $x [expr {round($band_y_um * $spare_dbu)}]]
        incr column
    }
}
if {![llength $spare_points]} {
    error "spares: no group places set"
}

# NETS OF THE CORE DOMAIN
# The clock is the core clock port's own net, ungated. The reset is the
# root shared by most core flops whose reset is driven, not tied.
set core_clock [[$spare_block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set reset_roots [dict create]
set enable_root ""
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$enable_root eq "" && [[$inst findITerm SCE] getNet] ne "NULL"} {
        set enable_root [root_net [[$inst findITerm SCE] getNet]]
    }
    if {$reset eq "NULL"} continue
    set root [root_net $reset]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [is_tie [$driver getInst]]} continue
    dict incr reset_roots [$root getName]
}
if {![dict size $reset_roots] || $enable_root eq ""} {
    error "spares: no core reset or scan enable found on $::env(SPARE_CLOCK_PORT)"
}
set core_reset [$spare_block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_roots] 0]]
puts "spares: clock [$core_clock getName], reset [$core_reset getName], scan enable [$enable_root getName]"

# GROUPS
# Cells of a group stand in a block of rows from the group's point, and
# detailed placement legalizes them with the rest. Gate inputs and the
# flops' D share tie cells at the fanout limit; the scan input waits for
# the stitch.
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set spare_width [expr {round($::env(SPARE_WIDTH_UM) * $spare_dbu)}]
set spare_cells 0
set spare_area 0
foreach point $spare_points {
    lassign $point group x y
    set made {}
    foreach {cell count} $::env(SPARE_GROUP) {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend made [odb::dbInst_create $spare_block $master ${group}_[string map {sg13g2_ ""} $cell]_$index]
        }
    }

    set tied {}
    foreach inst $made {
        set flop [expr {[$inst findITerm SCE] ne "NULL"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[string match *antenna* [[$inst getMaster] getName]]} continue
            switch -- [expr {$flop ? [[$iterm getMTerm] getName] : "input"}] {
                CLK {$iterm connect $core_clock}
                RESET_B {$iterm connect $core_reset}
                SCE {$iterm connect $enable_root}
                SCD {}
                default {lappend tied $iterm}
            }
        }
        if {$flop} {
            set q_net [odb::dbNet_create $spare_block [$inst getName]_q]
            [$inst findITerm Q] connect $q_net
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $tied]} {incr first $::env(DISTRIBUTION_FANOUT)} {
        set tie [odb::dbInst_create $spare_block $tie_master ${group}_tie_$ties]
        set net [odb::dbNet_create $spare_block ${group}_tied_$ties]
        [$tie findITerm $tie_output] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $::env(DISTRIBUTION_FANOUT) - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend made $tie
        incr ties
    }
    foreach inst $made {
        if {[$inst findITerm SCE] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }

    # The group stands as one block on legal sites, in the rows nearest its
    # point, and stays there: left to detailed placement, groups in the
    # SRAM channels were strung out over 150 um and more.
    set rows [lsort -integer -index 1 [lmap row [$spare_block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x - $spare_width / 2 || [$box xMax] < $x + $spare_width / 2} continue
        list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }]]
    set pending $made
    foreach item $rows {
        if {![llength $pending]} break
        set row [lindex $item 0]
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set cursor [expr {$row_x + (($x - $spare_width / 2 - $row_x) / $site) * $site}]
        set right [expr {$cursor + $spare_width}]
        while {[llength $pending]} {
            set inst [lindex $pending 0]
            set width [[$inst getMaster] getWidth]
            if {$cursor + $width > $right} break
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + $width}]
            set pending [lrange $pending 1 end]
            incr spare_cells
            set spare_area [expr {$spare_area + $width * [[$inst getMaster] getHeight]}]
        }
    }
    if {[llength $pending]} {
        error "spares: no rows for $group above ([expr {$x / double($spare_dbu)}], [expr {$y / double($spare_dbu)}]) um"
    }
    puts [format "spares: %s at (%.1f, %.1f) um, %d cells, %d ties" $group [expr {$x / double($spare_dbu)}] \
        [expr {$y / double($spare_dbu)}] [llength $made] $ties]
}
puts [format "spares: %d groups, %d cells, %.1f um2" [llength $spare_points] $spare_cells \
    [expr {$spare_area / double($spare_dbu) / $spare_dbu}]]
