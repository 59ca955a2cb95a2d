source flow/load.tcl

# DIE AND ROWS
# Whole sites of 0.48 um by whole rows of 3.78 um. The partition has no
# ring: the small margin only keeps the rails of the outer rows inside the
# die, and the rows start on a Metal1 track (a multiple of 0.42 um).
set core_width [expr {$::env(PARTITION_SITES) * 0.48}]
set core_height [expr {$::env(PARTITION_ROWS) * 3.78}]
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$core_width + 1.92}] [expr {$core_height + 3.78}]] \
    -core_area [list 0.96 2.1 [expr {$core_width + 0.96}] [expr {$core_height + 2.1}]]
source flow/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_high [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set halo $::env(HALO_UM)
set channel $::env(CHANNEL_UM)

proc names_of {objects} {
    return [lsort -dictionary [lmap object $objects {get_full_name $object}]]
}

proc macros_of {master} {
    return [names_of [get_cells -hierarchical -filter "ref_name == $master"]]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# MACROS
# The six SRAMs are stacked along the west edge, one to a row, because no
# edge takes two of them end to end. Their pins lie on one long edge, so
# each pair faces a shared channel (R0 has the pins south, MX north). From
# south to north: the current-block SRAM facing the two-back window, two
# window banks facing each other, the chain band, and two more window
# banks facing each other. The logic fills the east side and the channels,
# with the SAD arrays between the window banks and the current block.
set prev [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set twoback [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set current [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $prev] != 4 || [llength $twoback] != 1 || [llength $current] != 1} {
    error "floorplan: expected 4 + 1 + 1 SRAMs, found $prev / $twoback / $current"
}

# Each entry: instance, orientation, gap to the macro below it.
set south_stack [list \
    [list $current MX 0] \
    [list $twoback R0 $::env(SOUTH_CHANNEL_UM)] \
    [list [lindex $prev 0] MX $halo] \
    [list [lindex $prev 1] R0 $channel]]
set north_stack [list \
    [list [lindex $prev 3] R0 0] \
    [list [lindex $prev 2] MX $channel]]

set sram_left [expr {[[$block getCoreArea] xMin] / double($dbu) + $halo}]
set y $core_low
foreach entry $south_stack {
    lassign $entry name orient gap
    lassign [macro_size $name] macro_width macro_height
    set y [expr {$y + $gap}]
    place_macro -macro_name $name -location [list $sram_left $y] -orientation $orient -exact
    set y [expr {$y + $macro_height}]
}
set band_low [expr {$y + $halo}]

set y $core_high
foreach entry $north_stack {
    lassign $entry name orient gap
    lassign [macro_size $name] macro_width macro_height
    set y [expr {$y - $gap - $macro_height}]
    place_macro -macro_name $name -location [list $sram_left $y] -orientation $orient -exact
}
set band_high [expr {$y - $halo}]

# KEEP-OUTS
# The rows under each macro and its halo are cut, and a blockage over the
# same box keeps global placement from spreading cells into it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set region [list \
        [expr {max([$box xMin] / double($dbu) - $halo, [$core xMin] / double($dbu))}] \
        [expr {max([$box yMin] / double($dbu) - $halo, [$core yMin] / double($dbu))}] \
        [expr {min([$box xMax] / double($dbu) + $halo, [$core xMax] / double($dbu))}] \
        [expr {min([$box yMax] / double($dbu) + $halo, [$core yMax] / double($dbu))}]]
    create_blockage -region $region
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels between facing SRAMs get soft blockages, so that global
# placement leaves them to the SRAMs' own drivers and read registers.
# Filled with other logic, a channel's mouth had 671 nets to pass over
# 397 tracks.
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list $inst [[$inst getBBox] yMin]] : [continue]}
}]]
foreach lower $macros upper [lrange $macros 1 end] {
    if {$upper eq ""} break
    set low_box [[lindex $lower 0] getBBox]
    set high_box [[lindex $upper 0] getBBox]
    set gap [expr {([$high_box yMin] - [$low_box yMax]) / double($dbu)}]
    if {$gap <= 2 * $halo || $gap > $::env(SOUTH_CHANNEL_UM)} continue
    create_blockage -soft -region [list [expr {[$core xMin] / double($dbu)}] \
        [expr {[$low_box yMax] / double($dbu) + $halo}] \
        [expr {min([$low_box xMax], [$high_box xMax]) / double($dbu)}] \
        [expr {[$high_box yMin] / double($dbu) - $halo}]]
}

# CHAIN PINS
# Every chain port has its partner at the same height on the other edge,
# so that the copies connect across a channel with straight wires. The
# pins alternate between Metal3 and Metal5 one track apart, which keeps
# two tracks between pins of one layer. The down chain takes the lower
# part of the band.
set track 0.42
set west [concat \
    [names_of [get_ports dn_in_*]] \
    [names_of [get_ports up_out_*]]]
set east_count [llength [get_ports {dn_out_* up_in_*}]]
if {[llength $west] != $east_count} {
    error "floorplan: [llength $west] chain ports on the west edge, $east_count on the east"
}

set needed [expr {([llength $west] + 8) * $track}]
if {$band_high - $band_low < $needed} {
    error "floorplan: chain band of [expr {$band_high - $band_low}] um, $needed um needed"
}
set slot [expr {int(ceil(($band_low + ($band_high - $band_low - $needed) / 2) / $track))}]
foreach name $west {
    set partner [string map {dn_in_ dn_out_ up_out_ up_in_} $name]
    if {[get_ports -quiet $partner] eq ""} {
        error "floorplan: $name has no partner $partner"
    }
    set layer [expr {$slot % 2 ? "Metal5" : "Metal3"}]
    set y [expr {$slot * $track}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $partner -layer $layer -location [list $width $y] -force_to_die_boundary
    incr slot
    if {$name eq [lindex [names_of [get_ports dn_in_*]] end]} {
        incr slot 8
    }
}

# LANE PINS
# The lane enters from the north edge over the open east side, where the
# lane receiver and its capture registers sit.
proc place_row {names layer x_center y pitch} {
    set x [expr {$x_center - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        set x_track [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $name -layer $layer -location [list $x_track $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set open_east [expr {$sram_left + [lindex [macro_size [lindex $prev 3]] 0] + $halo}]
set lane_pins [concat lane_clk lane_rst_n [names_of [get_ports lane_data*]]]
place_row $lane_pins Metal4 [expr {($open_east + $width) / 2}] $height 4.8

# SOUTH PINS
# Clock, reset, stall and test pins come up from the south band of the top,
# east of the current-block SRAM.
set south_pins [concat core_clk core_rst_n up_stall scan_en scan_mode \
    [names_of [get_ports {scan_in* scan_out*}]]]
set open_south [expr {$sram_left + [lindex [macro_size $current] 0] + $halo}]
place_row $south_pins Metal4 [expr {($open_south + $width) / 2}] 0 4.8

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: pins left unplaced: [lrange $unplaced 0 9]"
}

puts "chain band [format %.2f $band_low] to [format %.2f $band_high] um"
write_db $::env(DB_OUT)
