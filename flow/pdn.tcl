source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition $::env(PARTITION)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The TopMetal1 straps repeat at a pitch that divides the partition step
# (its width and one channel), about 75 um. The straps of every copy then
# lie on one grid with the top's, which meet them at the partitions' south
# edges, where the partition's straps end as its supply pins.
set copies [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}
}]
if {$::env(LEVEL) eq $partition} {
    set step [expr {[[$block getDieArea] dx] + round($::env(TOP_CHANNEL_UM) * $dbu)}]
} elseif {[llength $copies]} {
    set step [expr {[[[lindex $copies 0] getMaster] getWidth] + round($::env(TOP_CHANNEL_UM) * $dbu)}]
} else {
    error "pdn: $::env(LEVEL) neither is nor holds $partition"
}
set count [expr {round($step / (75.0 * $dbu))}]
while {$step % $count} {
    incr count
}
set pitch [expr {$step / $count / double($dbu)}]

set strap_width 4.0
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set offset 10.0
if {[llength $copies]} {
    # The first VSS strap of a copy, from its pin.
    set inst [lindex $copies 0]
    set lefts {}
    foreach mpin [[[$inst getMaster] findMTerm VSS] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend lefts [$box xMin]
        }
    }
    set pin_left [lindex [lsort -integer $lefts] 0]
    set strap_center [expr {([lindex [$inst getOrigin] 0] + $pin_left) / double($dbu) + $strap_width / 2}]
    set offset [expr {fmod($strap_center - $core_left, $pitch)}]
}
puts "TopMetal1 straps: pitch [format %.3f $pitch] um, offset [format %.3f $offset] um"

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which run north to south and are
# the level's supply pins; the chip joins them from TopMetal2. Metal5 stays
# free for signals outside the SRAMs, as the chain pins use it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 (VDD! partly only in the 39 um
# next to the signal pins, VDDARRAY! only above it), so Metal5 straps at a
# short pitch cross every one of them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PARTITION STRAPS
# Each partition offers its TopMetal1 straps as its supply pins, on the
# same grid as the level's. The level draws its own strap over each of
# them, so that its grid joins the partitions along their whole height and
# its own supply pins cover the partitions too.
set pin_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set covered 0
foreach inst $copies {
    if {[$inst getOrient] ne "R0"} {
        error "pdn: [$inst getName] stands in [$inst getOrient], and its straps are drawn for R0 alone"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL"} {
            error "pdn: [$inst getName]/[$mterm getName] has no supply net"
        }
        set swire [lindex [$net getSWires] 0]
        if {$swire eq ""} {
            set swire [odb::dbSWire_create $net ROUTED]
        }
        set bterm [$block findBTerm [$net getName]]
        foreach mpin [$mterm getMPins] {
            set boxes [lmap box [$mpin getGeometry] {
                expr {[$box getTechLayer] eq $pin_layer ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
            }]
            # The abstract repeats each strap's ends as boxes of their own.
            set straps [lmap box $boxes {
                lassign $box x1 y1 x2 y2
                set inside 0
                foreach other $boxes {
                    lassign $other ox1 oy1 ox2 oy2
                    if {$other ne $box && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
                        set inside 1
                    }
                }
                expr {$inside ? [continue] : $box}
            }]
            foreach box $straps {
                lassign $box x1 y1 x2 y2
                set corners [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
                odb::dbSBox_create $swire $pin_layer {*}$corners STRIPE
                if {$bterm ne "NULL"} {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $pin_layer {*}$corners
                    $bpin setPlacementStatus FIRM
                }
                incr covered
            }
        }
    }
}
puts "partition strap pins covered by the level's straps: $covered"

# PARTITION FEEDS
# The grid keeps a spacing from the partitions' obstruction, so the top's
# straps stop short of the partitions' south and north edges. Each one
# that lies on a partition's strap is carried on to the edge, and the
# piece joins the supply pin too, so that the pin runs the full height.
set joined 0
foreach inst $copies {
    set inst_box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} continue
                if {[$wire xMin] < [$inst_box xMin] || [$wire xMax] > [$inst_box xMax]} continue
                if {[$wire yMax] < [$inst_box yMin] && [$wire yMax] >= [$inst_box yMin] - 10 * $dbu} {
                    set corners [list [$wire xMin] [$wire yMax] [$wire xMax] [$inst_box yMin]]
                } elseif {[$wire yMin] > [$inst_box yMax] && [$wire yMin] <= [$inst_box yMax] + 10 * $dbu} {
                    set corners [list [$wire xMin] [$inst_box yMax] [$wire xMax] [$wire yMin]]
                } else {
                    continue
                }
                odb::dbSBox_create $swire $pin_layer {*}$corners STRIPE
                if {$bterm ne "NULL"} {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $pin_layer {*}$corners
                    $bpin setPlacementStatus FIRM
                }
                incr joined
            }
        }
    }
}
puts "straps carried to partition edges: $joined"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DB_OUT)
