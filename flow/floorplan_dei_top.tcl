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
# The read-return buffer's and the vector store's SRAMs stand in facing
# pairs along the west edge of the top region, from the north edge down,
# in name order so that each unit keeps its own pairs. The AXI datapath
# takes the open east side.
set srams [concat \
    [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] \
    [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]]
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

# WRITE BUFFER SRAMS
# The write buffer's two banks stand along the east edge of the top
# region, next to u_chan0, with macro m of both banks in a facing pair so
# that the pair shares its write data. The pairs leave the height of
# u_chan0's chain pins open, where the chain head and the buffer's
# control sit, and fill down from the north edge above it and from the
# chain pins below it.
set buffer_srams [lsort -dictionary [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]]
set buffer_pairs {}
foreach name $buffer_srams {
    if {![regexp {gen_bank.(\d+).\.gen_macro.(\d+).} $name -> bank macro]} {
        error "floorplan: write buffer SRAM $name has no bank and macro index"
    }
    dict lappend buffer_pairs $macro [list $bank $name]
}
set chain_low 1e9
set chain_high -1e9
set first_origin [[$block findInst [lindex $partitions 0]] getOrigin]
foreach mterm [$chan_master getMTerms] {
    if {![regexp {^(up|dn)_} [$mterm getName]]} continue
    set box [$mterm getBBox]
    if {[$box xMin] != 0} continue
    set chain_low [expr {min($chain_low, [um [expr {[lindex $first_origin 1] + [$box yMin]}]])}]
    set chain_high [expr {max($chain_high, [um [expr {[lindex $first_origin 1] + [$box yMax]}]])}]
}
if {$chain_low > $chain_high} {
    error "floorplan: no chain pins on the west edge of [lindex $partitions 0]"
}
set buffer_channel $::env(TOP_BUFFER_CHANNEL_UM)
set buffer_open $::env(TOP_BUFFER_OPEN_UM)
set buffer_width [um [[[$block findInst [lindex $buffer_srams 0]] getMaster] getWidth]]
set buffer_height [um [[[$block findInst [lindex $buffer_srams 0]] getMaster] getHeight]]
set buffer_left [expr {floor(($region - $halo - $buffer_width) / $site) * $site}]
set pair_height [expr {2 * $buffer_height + $buffer_channel}]
set y [expr {[um [[$block getCoreArea] yMax]]}]
set below 0
foreach macro [lsort -integer [dict keys $buffer_pairs]] {
    set banks [lsort -index 0 [dict get $buffer_pairs $macro]]
    if {[llength $banks] != 2} {
        error "floorplan: write buffer macro $macro has [llength $banks] banks"
    }
    if {!$below && $y - $pair_height < $chain_high + $buffer_open} {
        set below 1
        set y [expr {$chain_low - $buffer_open + $halo}]
    }
    set y [expr {$y - $buffer_height}]
    place_macro -macro_name [lindex $banks 0 1] -location [list $buffer_left $y] -orientation R0 -exact
    set y [expr {$y - $buffer_channel - $buffer_height}]
    place_macro -macro_name [lindex $banks 1 1] -location [list $buffer_left $y] -orientation MX -exact
    set y [expr {$y - $halo}]
}
if {$y < $band + 100} {
    error "floorplan: the write buffer SRAMs leave [expr {$y - $band}] um above the south band"
}
puts [format "write buffer SRAMs: chain pins %.2f to %.2f um, lowest SRAM at %.2f um" $chain_low $chain_high [expr {$y + $halo}]]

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
set stack [lmap name $srams {
    set box [[$block findInst $name] getBBox]
    list [um [$box xMin]] [um [$box yMin]]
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
foreach {column west} [list $srams [um [$core xMin]] $buffer_srams $buffer_left] {
    set sram_boxes [lsort -real -index 0 [lmap name $column {
        set box [[$block findInst $name] getBBox]
        list [um [$box yMin]] [um [$box yMax]] [um [$box xMax]]
    }]]
    foreach lower $sram_boxes upper [lrange $sram_boxes 1 end] {
        if {$upper eq ""} break
        set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
        if {$gap <= 2 * $halo || $gap > $::env(TOP_VECTOR_CHANNEL_UM)} continue
        create_blockage -soft -region [list $west [expr {[lindex $lower 1] + $halo}] \
            [expr {min([lindex $lower 2], [lindex $upper 2])}] [expr {[lindex $upper 0] - $halo}]]
    }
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
# pins, alternating between Metal2 and Metal4. They are spread over the
# region's west part, under the write path and the read side: packed one
# track apart at its west end, their 983 nets could not leave the corner
# under the SRAMs (848 tracks), and spread over the whole region the
# AXI W outputs missed their budget by 0.32 ns.
set south [concat \
    [names_of [get_ports axi_*]] \
    [names_of [get_ports apb_*]] \
    scan_en scan_mode \
    [names_of [get_ports {scan_in* scan_out*}]]]
set x 10.08
set span $::env(TOP_SOUTH_PINS_UM)
set pitch [expr {max(0.48, floor(($span - 20.0) / [llength $south] / 0.48) * 0.48)}]
set slot 0
foreach name $south {
    set layer [expr {$slot % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr slot
}
if {$x > $span} {
    error "floorplan: the south pins run to $x um, past their span of $span um"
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
