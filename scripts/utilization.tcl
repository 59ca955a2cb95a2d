set halo $::env(HALO_UM)
set target $::env(UTIL_TARGET)
set limit $::env(UTIL_MAX)

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Area of the union of boxes within a frame, from the grid that all box
# edges cut the frame into.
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
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x1 [lindex $xs $i-1]
        set x2 [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y1 [lindex $ys $j-1]
            set y2 [lindex $ys $j]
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

# CELLS BY GROUP
# Fill, decap and tap cells take no logic and are listed apart. Antenna
# diodes and tie cells count with the standard cells.
proc group_of {master} {
    set name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match -nocase *tap* $name]} {
        return tap
    }
    if {[string match -nocase *decap* $name]} {
        return decap
    }
    if {$type eq "CORE_SPACER" || [string match -nocase *fill* $name]} {
        return fill
    }
    return cells
}

set groups {cells fill decap tap}
foreach group $groups {
    set count($group) 0
    set area($group) 0.0
}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore]} {
        error "utilization: [$inst getName] ([$master getName]) is neither a macro nor a core cell"
    }
    set group [group_of $master]
    incr count($group)
    set area($group) [expr {$area($group) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
if {$count(cells) == 0} {
    error "utilization: no standard cells in $::env(DB_IN)"
}

# FREE CORE AREA
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core cx1 cy1 cx2 cy2
lassign $die dx1 dy1 dx2 dy2
set core_width [expr {$cx2 - $cx1}]
set core_height [expr {$cy2 - $cy1}]
set keepouts [lmap inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
}]
set blocked [union_area $keepouts $core]
set free [expr {$core_width * $core_height - $blocked}]
if {$free <= 0} {
    error "utilization: the macros and their halos cover the whole core"
}
set utilization [expr {$area(cells) / $free}]

# OUTLINE AT THE TARGET
# The core that holds the same cells at the target utilization, with the
# same macros and halos blocking the same area, at the aspect ratio of the
# present core. Width is rounded up to whole sites and height to whole
# rows, and the die keeps the present margins around the core.
set row [lindex [$block getRows] 0]
if {$row eq ""} {
    error "utilization: the design has no rows"
}
set site [$row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set wanted [expr {$area(cells) / $target + $blocked}]
set ratio [expr {$core_width / $core_height}]
set new_width [expr {ceil(sqrt($wanted * $ratio) / $site_width - 1e-9) * $site_width}]
set new_height [expr {ceil(sqrt($wanted / $ratio) / $row_height - 1e-9) * $row_height}]
set new_die_width [expr {$new_width + ($cx1 - $dx1) + ($dx2 - $cx2)}]
set new_die_height [expr {$new_height + ($cy1 - $dy1) + ($dy2 - $cy2)}]

# The outline is only a figure if every macro with its halos still fits.
set widest 0.0
set tallest 0.0
foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    set widest [expr {max($widest, $x2 - $x1)}]
    set tallest [expr {max($tallest, $y2 - $y1)}]
}

# REPORT
puts ""
puts "utilization of [$block getName] from $::env(DB_IN)"
puts ""
puts [format "%-16s %8s %14s" Group Count "Area (um2)"]
foreach group $groups {
    set label [dict get {cells "standard cells" fill "fill" decap "decap" tap "tap"} $group]
    puts [format "%-16s %8d %14.1f" $label $count($group) $area($group)]
}
puts [format "%-16s %8d %14.1f" macros [llength $macros] [union_area [lmap inst $macros { box_um [$inst getBBox] }] $core]]
puts ""
puts [format "core            %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height [expr {$dx2 - $dx1}] [expr {$dy2 - $dy1}]]
puts [format "free core       %.1f um2 (core %.1f less %.1f of macros with %g um halos)" \
    $free [expr {$core_width * $core_height}] $blocked $halo]
puts ""
puts [format "outline at %.0f%%  core %.2f x %.2f um, die %.2f x %.2f um" [expr {100 * $target}] \
    $new_width $new_height $new_die_width $new_die_height]
puts "rule            core area = standard cells / [format %.2f $target] + macros with halos,"
puts "                width / height of the present core, width in whole sites of $site_width um,"
puts "                height in whole rows of $row_height um, die margins as now"
if {$widest > $new_width || $tallest > $new_height} {
    puts [format "note            the largest macro with halos (%.1f x %.1f um) does not fit that core" $widest $tallest]
}
puts ""
set tolerance $::env(UTIL_TOLERANCE)
set text [format "%.1f%% (%.0f um2 of standard cells in %.0f um2; target %.0f%% within %.0f points, limit %.0f%%)" \
    [expr {100 * $utilization}] $area(cells) $free [expr {100 * $target}] [expr {100 * $tolerance}] [expr {100 * $limit}]]
if {$utilization > $limit || abs($utilization - $target) > $tolerance} {
    puts "FAIL utilization $text"
    exit 1
}
puts "PASS utilization $text"
