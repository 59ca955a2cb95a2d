# Nearest point of a row to a point, both in database units, with its
# distance.
proc nearest_row_point {x y} {
    set nearest {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $near_x $near_y]
        }
    }
    return $nearest
}

proc port_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repair may leave a port on an inverter or on logic, and sign-off wants a
# buffer at every port that switches. Each such port gets one again by the
# nearest row; clock ports have their trees, and a port that runs straight
# into partitions keeps none, as placement decided.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
        set cells [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [$iterm getInst]}
        }]
        if {![llength $cells]} continue
        set direction [$bterm getIoType]
        if {$direction eq "INPUT"} {
            set buffered 1
            foreach cell $cells {
                if {![get_property [get_cells [$cell getName]] is_buffer]} {
                    set buffered 0
                }
            }
        } elseif {$direction eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffered [get_property [get_cells [[$driver getInst] getName]] is_buffer]
        } else {
            continue
        }
        if {$buffered} continue
        lassign [nearest_row_point {*}[port_center $bterm]] distance x y
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_buffer -net_name port_buffer
        incr added
    }
    puts "port buffers restored: $added"
}

# Repair draws a partition input's buffer towards its loads: one input's
# buffer stood 381 um from its pin after the clock stage's repair, and the
# port carried 0.109 pF of wire inside the partition. Every input buffer
# more than 20 um from its pin goes back to the nearest row to the pin,
# before legalization.
proc return_input_buffers {} {
    set block [ord::get_db_block]
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set returned 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {[[$buffer getMaster] isBlock] || ![get_property [get_cells [$buffer getName]] is_buffer]} continue
        if {[$buffer getPlacementStatus] ne "PLACED"} continue
        lassign [nearest_row_point {*}[port_center $bterm]] distance x y
        set box [$buffer getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($center_x - $x) + abs([$box yMin] - $y) <= $reach} continue
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        incr returned
    }
    puts "input buffers returned to their pins: $returned"
}
