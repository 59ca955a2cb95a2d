set limit $::env(CHANNEL_LIMIT_UM)
set partition $::env(PARTITION)

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# PARTITIONS AND MACROS
set partitions {}
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions [list [$inst getName] $box]
    }
    lappend obstacles [list [$inst getName] $box]
}
if {[llength $partitions] == 0} {
    error "channels: no instance of $partition in $::env(DB_IN)"
}
set partitions [lsort -real -index {1 0} $partitions]
set core [box_um [$block getCoreArea]]
lassign $core cx1 cy1 cx2 cy2

# TOP REGION
# The top's own logic stands west of the partitions. Its east edge is the
# east end of the rows left to the top's cells there, rows less hard
# placement blockages, at the height of the first partition.
lassign [lindex $partitions 0 1] px1 py1 px2 py2
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [box_um [$blockage getBBox]]
    }
}
set region_edge ""
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    if {$ry2 <= $py1 || $ry1 >= $py2 || $rx1 >= $px1} continue
    set spans [list [list $rx1 [expr {min($rx2, $px1)}]]]
    foreach box $hard {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $ry1 || $by1 >= $ry2} continue
        set kept {}
        foreach span $spans {
            lassign $span s1 s2
            if {$bx1 > $s1} {
                lappend kept [list $s1 [expr {min($s2, $bx1)}]]
            }
            if {$bx2 < $s2} {
                lappend kept [list [expr {max($s1, $bx2)}] $s2]
            }
        }
        set spans $kept
    }
    foreach span $spans {
        lassign $span s1 s2
        if {$s2 - $s1 > 0.001 && ($region_edge eq "" || $s2 > $region_edge)} {
            set region_edge $s2
        }
    }
}
if {$region_edge ne ""} {
    lappend obstacles [list "the top region" [list $cx1 $cy1 $region_edge $cy2]]
}

# GAPS
# Each side of a partition faces the nearest obstacle in its shadow, or
# the core edge; a negative gap is an overlap.
proc nearest {name box side} {
    global obstacles core
    lassign $box x1 y1 x2 y2
    lassign $core cx1 cy1 cx2 cy2
    switch $side {
        west { set best [list [expr {$x1 - $cx1}] "the core edge"] }
        east { set best [list [expr {$cx2 - $x2}] "the core edge"] }
        south { set best [list [expr {$y1 - $cy1}] "the core edge"] }
        north { set best [list [expr {$cy2 - $y2}] "the core edge"] }
    }
    foreach obstacle $obstacles {
        lassign $obstacle other other_box
        if {$other eq $name} continue
        lassign $other_box ox1 oy1 ox2 oy2
        set beside [expr {$oy1 < $y2 && $oy2 > $y1}]
        set above [expr {$ox1 < $x2 && $ox2 > $x1}]
        switch $side {
            west { set gap [expr {$beside && $ox1 < $x1 ? $x1 - $ox2 : ""}] }
            east { set gap [expr {$beside && $ox2 > $x2 ? $ox1 - $x2 : ""}] }
            south { set gap [expr {$above && $oy1 < $y1 ? $y1 - $oy2 : ""}] }
            north { set gap [expr {$above && $oy2 > $y2 ? $oy1 - $y2 : ""}] }
        }
        if {$gap ne "" && $gap < [lindex $best 0]} {
            set best [list $gap $other]
        }
    }
    return $best
}

puts ""
puts "channels of [$block getName] from $::env(DB_IN), limit $limit um"
if {$region_edge eq ""} {
    puts "no top region: no rows west of [lindex $partitions 0 0]"
} else {
    puts [format "top region east edge at %.2f um" $region_edge]
}
puts ""
set names [lmap entry $partitions { lindex $entry 0 }]
set failures 0
set seen {}
foreach entry $partitions {
    lassign $entry name box
    foreach side {west east south north} {
        lassign [nearest $name $box $side] gap other
        if {$other in $names} {
            set pair [lsort [list $name $other]]
            if {$pair in $seen} continue
            lappend seen $pair
        }
        if {$gap < 0} {
            set status FAIL
            set text [format "overlaps %s by %.2f um" $other [expr {-$gap}]]
        } else {
            set status [expr {$gap > $limit + 0.001 ? "FAIL" : "PASS"}]
            set text [format "%8.2f um to %s" $gap $other]
        }
        if {$status eq "FAIL"} {
            incr failures
        }
        puts [format "%-4s %-8s %-5s %s" $status $name $side $text]
    }
}
puts ""
if {$failures} {
    puts "channel check of [$block getName]: $failures channels over $limit um or overlapping"
    exit 1
}
puts "channel check of [$block getName]: every channel at most $limit um"
