source flow/load.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(HALO_UM)
set region $::env(TOP_REGION_UM)
set gap $::env(TOP_CHANNEL_UM)
set band $::env(SOUTH_BAND_UM)

proc names_of {objects} {
    return [lsort -dictionary [lmap object $objects {get_full_name $object}]]
}

proc macros_of {master} {
    return [names_of [get_cells -hierarchical -filter "ref_name == $master"]]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PARTITIONS
set partitions [macros_of dei_chan]
if {[llength $partitions] != 4} {
    error "floorplan: expected four dei_chan instances, found $partitions"
}
set chan_master [[$block findInst [lindex $partitions 0]] getMaster]
set chan_width [um [$chan_master getWidth]]
set chan_height [um [$chan_master getHeight]]

# DIE AND ROWS
# The top region at the west end, then the four partitions from west to
# east with a channel before each, over the south band. A north band above
# the partitions holds the lane ports' buffers and diodes. A margin of one
# row and two sites keeps the rails of the outer rows inside the die.
set site 0.48
set row 3.78
set core_right [expr {$site * 2 + floor(($region + 4 * ($gap + $chan_width) + $gap - $site * 2) / $site) * $site}]
set core_top [expr {ceil(($band + $chan_height + $::env(NORTH_BAND_UM)) / $row) * $row}]
set width [expr {$core_right + $site * 2}]
set height [expr {$core_top + $row}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list [expr {$site * 2}] $row $core_right $core_top]
source flow/tracks.tcl

# Partitions in name order (u_chan0 to u_chan3) from west to east, all in
# the same orientation, so that the chain pins of neighbours face each
# other at the same height.
set x [expr {$region + $gap}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $x $band] -orientation R0 -exact
    set x [expr {$x + $chan_width + $gap}]
}

# SRAMS
# Six SRAMs in facing pairs along the west edge of the top region, from
# the north edge down, in name order so that the read-return buffer and the
# vector store each keep their own pairs. The AXI datapath and the chain
# head take the open east side.
set srams [concat \
    [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] \
    [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist] \
    [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]]
if {[llength $srams] % 2} {
    error "floorplan: an odd number of SRAMs cannot stand in facing pairs: $srams"
}
# A pair's channel holds the read data registers of both macros, so it is
# wider than the partition's.
set sram_left [expr {[um [[$block getCoreArea] xMin]] + $::env(TOP_SRAM_WEST_UM)}]
set y [expr {[um [[$block getCoreArea] yMax]]}]
set pair 0
foreach {upper lower} $srams {
    # The vector store's pair, the last, has the write masks as well.
    set channel [expr {[incr pair] * 2 == [llength $srams] ? $::env(TOP_VECTOR_CHANNEL_UM) : $::env(TOP_SRAM_CHANNEL_UM)}]
    set upper_height [um [[[$block findInst $upper] getMaster] getHeight]]
    set lower_height [um [[[$block findInst $lower] getMaster] getHeight]]
    set y [expr {$y - $upper_height}]
    place_macro -macro_name $upper -location [list $sram_left $y] -orientation R0 -exact
    set y [expr {$y - $channel - $lower_height}]
    place_macro -macro_name $lower -location [list $sram_left $y] -orientation MX -exact
    set y [expr {$y - $halo}]
}
if {$y < $band + 100} {
    error "floorplan: the SRAMs leave [expr {$y - $band}] um above the south band"
}

# KEEP-OUTS
# As in the partition: rows cut and a blockage over each SRAM with its
# halo. The partitions keep the halo as well, so the channels and the
# south band keep rows for repeaters and the clock trunk.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set keepout [list \
        [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}] \
        [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}] \
        [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}] \
        [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]]
    create_blockage -region $keepout
}

# West of the SRAM stack the strip to the core's edge is kept for wires.
set stack [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(PARTITION)
        ? [list [um [$box xMin]] [um [$box yMin]]] : [continue]}
}]
set stack_low [tcl::mathfunc::min {*}[lmap box $stack {lindex $box 1}]]
set stack_west [tcl::mathfunc::min {*}[lmap box $stack {lindex $box 0}]]
if {$stack_west - $halo > [um [$core xMin]]} {
    create_blockage -region [list [um [$core xMin]] [expr {$stack_low - $halo}] [expr {$stack_west - $halo}] [um [$core yMax]]]
}

# The channels between the partitions carry only the chain's straight
# wires, so they take no cells.
set x $region
foreach name $partitions {
    create_blockage -region [list $x $band [expr {$x + $gap}] [um [[$block getCoreArea] yMax]]]
    set x [expr {$x + $gap + $chan_width}]
}

# The south band under the partitions is kept for the repeaters and stall
# stages of the long nets to the partitions. A soft blockage keeps the
# top's logic out of it in global placement, which would otherwise spread
# registers over the whole strip, and still lets repair put buffers there.
set core [$block getCoreArea]
create_blockage -soft -region [list [expr {$region + $gap}] [um [$core yMin]] [um [$core xMax]] $band]

# East of the last partition a channel of the same width takes the tie
# cells of its open chain pins, which otherwise had no row within reach
# (548% of the routing capacity at the die's east edge).
create_blockage -soft -region [list [expr {$region + 4 * ($gap + $chan_width)}] $band [um [$core xMax]] [um [$core yMax]]]
cut_rows -halo_width_x $halo -halo_width_y $halo

# NORTH BAND ROWS
# cut_rows takes out the rows above the partitions as well. The north
# band's rows are made again above the partitions' halo, each from the end
# of the top region's row at its height to the core's east edge, so that
# their rails join the top region's.
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set first_box [[$block findInst [lindex $partitions 0]] getBBox]
set y [expr {[$core yMin] + int(ceil(double([$first_box yMax] + $halo * $dbu - [$core yMin]) / $row_height)) * $row_height}]
set north_rows 0
while {$y + $row_height <= [$core yMax]} {
    set west_end ""
    set orient ""
    foreach site_row [$block getRows] {
        if {[lindex [$site_row getOrigin] 1] != $y} continue
        set box [$site_row getBBox]
        if {[$box xMax] <= [$first_box xMin]} {
            set west_end [$box xMax]
            set orient [$site_row getOrient]
        } else {
            odb::dbRow_destroy $site_row
        }
    }
    if {$west_end eq ""} {
        error "floorplan: no top region row at [um $y] um for the north band"
    }
    set sites [expr {([$core xMax] - $west_end) / $site_width}]
    odb::dbRow_create $block north_row_$north_rows $site_master $west_end $y $orient HORIZONTAL $sites $site_width
    incr north_rows
    set y [expr {$y + $row_height}]
}
puts "north band rows over the partitions: $north_rows"

# The band is kept for the lane ports' buffers and diodes. A soft blockage
# keeps the top's logic out of it in global placement, which spread cells
# along the 13 mm strip and overflowed global routing there.
create_blockage -soft -region [list [um [$first_box xMin]] [um [$first_box yMax]] [um [$core xMax]] [um [$core yMax]]]

# The channels between facing SRAMs get soft blockages, as in the
# partition, so that global placement leaves them to the SRAMs' own
# drivers and read registers.
set sram_boxes [lsort -real -index 0 [lmap name $srams {
    set box [[$block findInst $name] getBBox]
    list [um [$box yMin]] [um [$box yMax]] [um [$box xMax]]
}]]
foreach lower $sram_boxes upper [lrange $sram_boxes 1 end] {
    if {$upper eq ""} break
    set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
    if {$gap <= 2 * $halo} continue
    create_blockage -soft -region [list [um [$core xMin]] [expr {[lindex $lower 1] + $halo}] \
        [expr {min([lindex $lower 2], [lindex $upper 2])}] [expr {[lindex $upper 0] - $halo}]]
}

# LANE PINS
# Each lane's pins stand on the north edge right above the matching pins
# of its partition.
set lane 0
foreach name $partitions {
    set inst [$block findInst $name]
    set origin_x [um [lindex [$inst getOrigin] 0]]
    foreach mterm [$chan_master getMTerms] {
        set pin_name [$mterm getName]
        if {![string match lane_* $pin_name]} continue
        set top_name [string map [list lane_ lane${lane}_] $pin_name]
        if {[get_ports -quiet $top_name] eq ""} {
            error "floorplan: no port $top_name for $name/$pin_name"
        }
        set box [$mterm getBBox]
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set x [expr {$origin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_pin -pin_name $top_name -layer $layer -location [list $x $height] -force_to_die_boundary
    }
    incr lane
}

# SOUTH PINS
# AXI4 and APB along the south edge of the top region, then the test
# pins, alternating between Metal2 and Metal4. They are spread
# over the whole region: packed one track apart at its west end, their
# 983 nets could not leave the corner under the SRAMs (848 tracks).
set south [concat \
    [names_of [get_ports axi_*]] \
    [names_of [get_ports apb_*]] \
    scan_en scan_mode \
    [names_of [get_ports {scan_in* scan_out*}]]]
set x 10.08
set pitch [expr {max(0.48, floor(($region - 20.0) / [llength $south] / 0.48) * 0.48)}]
set slot 0
foreach name $south {
    set layer [expr {$slot % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr slot
}
if {$x > $region} {
    error "floorplan: the south pins run to $x um, past the top region"
}

# The core reset goes to the top's synchronizers and to every partition's
# own, so its pin stands halfway along the south edge.
place_pin -pin_name core_rst_n -layer Metal2 \
    -location [list [expr {round($width / 2 / 0.48) * 0.48}] 0] -force_to_die_boundary

# The core clock pin stands where the trunk's west leg, to the top region,
# balances its east leg, to the last partition.
place_pin -pin_name $::env(CORE_CLOCK) -layer Metal4 \
    -location [list [expr {round($::env(CORE_CLOCK_PIN_UM) / 0.48) * 0.48}] 0] -force_to_die_boundary

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: pins left unplaced: [lrange $unplaced 0 9]"
}

write_db $::env(DB_OUT)
