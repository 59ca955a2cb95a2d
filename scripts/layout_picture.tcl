# HIGHLIGHT COLOURS
# The GUI's fixed highlight groups, filled at alpha 100. Groups 9, 10, 14
# and 15 are left out: purple repeats dark magenta, lime and turquoise are
# hard to tell from yellow and cyan, and indigo is too dark on the black
# background.
array set colours {
    0 {green #00ff00} 1 {yellow #ffff00} 2 {cyan #00ffff} 3 {magenta #ff00ff}
    4 {red #ff0000} 5 {{dark green} #008000} 6 {{dark magenta} #800080}
    7 {blue #0000ff} 8 {orange #ffa500} 9 {olive #808000} 11 {teal #008080} 12 {pink #ffc0cb}
    13 {brown #8b4513}
}

# UNITS
# Highlight group, legend name and instance-name patterns of each unit,
# tried in this order.
set units(dei_chan) {
    0 interpolator {u_engine.u_interp.*}
    8 {window fetch} {u_engine.u_fetch.*}
    2 {previous-field SAD} {u_engine.u_prev_* u_engine.g_prev_bank*}
    11 {back-field SAD} {u_engine.u_back_* u_engine.u_back.*}
    4 {pass control} {u_engine.u_pass.*}
    12 {field control, decision} {u_engine.*}
    1 {input FIFO} {u_transport.u_input_fifo.*}
    3 {parked buffer} {u_transport.u_parked_buffer.*}
    5 {line assembly} {u_transport.u_line_assembly.*}
    6 {lane FIFO, decode} {u_transport.u_lane_* u_transport.u_*sync.*}
    13 {up and down stages} {u_transport.u_up_stage.* u_transport.u_down_stage.*}
}
set units(dei_top) {
    0 registers {u_regs.*}
    8 {read buffer} {u_read_buffer.*}
    2 {vector store} {u_vector_store.*}
    4 {write path} {u_write_path.*}
    9 {write buffer} {u_write_buffer.*}
    1 {read issue} {u_read_issue.*}
    3 {chain head} {u_head.*}
    12 {APB port} {u_apb_port.*}
}
set sram_group 7
set partition_group 6

# LEGEND
# Written for every level on each run, since the tables above are all
# it holds.
if {[info exists ::env(LEGEND)]} {
    set out [open $::env(LEGEND) w]
    puts $out "Layout pictures"
    puts $out "==============="
    puts $out ""
    puts $out "The layout pictures show the floorplan of each level. Every standard cell"
    puts $out "is filled in the colour of its unit. SRAMs are filled in blue and the"
    puts $out "channel partitions at the top in dark magenta. Routing, power straps,"
    puts $out "filler and tap cells are hidden, and the pins are drawn at the die edge."
    puts $out "A white diamond marks the middle of each spare cell group."
    puts $out ""
    puts $out "Registers keep their hierarchical names through synthesis, so they are"
    puts $out "placed in a unit by name. Most other cells are renamed, and each of"
    puts $out "them is given the unit held by most of the cells it shares a net with."
    puts $out "Nets of more than 24 pins are not followed. A cell with no such"
    puts $out "neighbour keeps its grey outline. The patterns of a table are tried"
    puts $out "from the top down, so a later and wider pattern takes only the rest."
    foreach name [lsort [array names units]] {
        puts $out ""
        puts $out "``$name``"
        puts $out [string repeat - [expr {[string length $name] + 4}]]
        puts $out ""
        puts $out ".. list-table::"
        puts $out "   :header-rows: 1"
        puts $out "   :widths: 20 30 50"
        puts $out ""
        puts $out "   * - Colour"
        puts $out "     - Unit"
        puts $out "     - Instances"
        foreach {group label patterns} $units($name) {
            puts $out "   * - [lindex $colours($group) 0]"
            puts $out "     - $label"
            puts $out "     - ``[join $patterns {``, ``}]``"
        }
    }
    close $out
}

# DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# NAMED CELLS
set level $::env(LEVEL)
set macros {}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set id [$inst getId]
    set name [string map {\\ ""} [$inst getName]]
    set handle($id) $inst
    foreach {group label patterns} $units($level) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set unit($id) $group
                break
            }
        }
        if {[info exists unit($id)]} {
            break
        }
    }
    if {![info exists unit($id)]} {
        lappend free $id
    }
}
puts "picture: [llength $macros] macros, [array size unit] cells named by unit, [llength $free] others"

# CONNECTIVITY
# Reset, scan enable and wide selects would pull cells into the wrong
# unit, so nets of more than 24 pins are not followed.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 24} {
        continue
    }
    set members {}
    foreach iterm $iterms {
        set id [[$iterm getInst] getId]
        if {[info exists handle($id)]} {
            lappend members $id
        }
    }
    foreach id $members {
        lappend neighbours($id) {*}$members
    }
}

# UNIT SPREAD
# Each round, every cell without a unit takes the one held by most of its
# neighbours, until no cell changes.
for {set round 1} {$round <= 50} {incr round} {
    set changes {}
    set still {}
    foreach id $free {
        array unset votes
        if {[info exists neighbours($id)]} {
            foreach other $neighbours($id) {
                if {[info exists unit($other)]} {
                    incr votes($unit($other))
                }
            }
        }
        set best -1
        set best_votes 0
        foreach {group count} [array get votes] {
            if {$count > $best_votes || ($count == $best_votes && $group < $best)} {
                set best $group
                set best_votes $count
            }
        }
        if {$best >= 0} {
            lappend changes $id $best
        } else {
            lappend still $id
        }
    }
    foreach {id group} $changes {
        set unit($id) $group
    }
    set free $still
    if {[llength $changes] == 0} {
        break
    }
}
puts "picture: [array size unit] cells given a unit in $round rounds, [llength $free] left grey"
foreach {id group} [array get unit] {
    incr unit_cells($group)
}
foreach {group label patterns} $units($level) {
    set cells [expr {[info exists unit_cells($group)] ? $unit_cells($group) : 0}]
    puts [format "picture: %-26s %-13s %6d cells" $label [lindex $colours($group) 0] $cells]
}

# FRAME
# The legend goes beside a squarish die and below a long one.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {double([$die xMin]) / $dbu}]
set y0 [expr {double([$die yMin]) / $dbu}]
set x1 [expr {double([$die xMax]) / $dbu}]
set y1 [expr {double([$die yMax]) / $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
    set y0 [expr {min($y0, double([$box yMin]) / $dbu)}]
    set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
    set y1 [expr {max($y1, double([$box yMax]) / $dbu)}]
}
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set pixels $::env(WIDTH)

set entries {}
foreach {group label patterns} $units($level) {
    lappend entries $group $label
}
set kinds {}
foreach inst $macros {
    if {[regexp {_\d+x\d+_} [[$inst getMaster] getName]]} {
        lappend kinds $sram_group SRAM
    } else {
        lappend kinds $partition_group partition
    }
}
foreach {group label} [lsort -unique -stride 2 $kinds] {
    lappend entries $group $label
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend entries spare {spare group}
        break
    }
}
set count [expr {[llength $entries] / 2}]

# Margins are counted in pixels and kept clear of the pin markers, which
# stand out of the die by a fixed number of pixels.
if {$width > 2.5 * $height} {
    set columns [expr {min($count, 5)}]
    set rows [expr {($count + $columns - 1) / $columns}]
    set scale [expr {$width / ($pixels - 60.0)}]
    set margin [expr {30 * $scale}]
    set step [expr {$width / $columns}]
    set font [expr {max(9, min(16, int($step / $scale / 20)))}]
    set line [expr {1.8 * $font * $scale}]
    set area_x1 [expr {$x1 + $margin}]
    set area_y0 [expr {$y0 - 2 * $margin - $rows * $line}]
    set area_y1 [expr {$y1 + $margin}]
    set index 0
    foreach {group label} $entries {
        set legend_x([incr index]) [expr {$x0 + ($index - 1) % $columns * $step}]
        set legend_y($index) [expr {$y0 - 2 * $margin - (($index - 1) / $columns + 0.5) * $line}]
    }
} else {
    set legend_pixels [expr {int(0.25 * $pixels)}]
    set scale [expr {$width / ($pixels - $legend_pixels - 90.0)}]
    set margin [expr {30 * $scale}]
    set font [expr {max(9, min(14, int($legend_pixels / 22)))}]
    set line [expr {2.0 * $font * $scale}]
    set area_x1 [expr {$x1 + 2 * $margin + $legend_pixels * $scale}]
    set area_y0 [expr {$y0 - $margin}]
    set area_y1 [expr {$y1 + $margin}]
    set index 0
    foreach {group label} $entries {
        set legend_x([incr index]) [expr {$x1 + 2 * $margin}]
        set legend_y($index) [expr {$y1 - $index * $line}]
    }
}
set area [list [expr {$x0 - $margin}] $area_y0 $area_x1 $area_y1]

# PICTURE
# Label colours are given as #RRGGBBAA.
proc draw {} {
    global macros unit handle entries legend_x legend_y colours area
    global sram_group partition_group dbu font scale

    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Labels" visible true

    foreach {id group} [array get unit] {
        gui::highlight_inst [$handle($id) getName] $group
    }

    # Macros, with a short name where it fits
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set name [string map {\\ "" .u_macro ""} [$inst getName]]
        set name [join [lrange [split $name .] end-1 end] .]
        if {[regexp {_(\d+x\d+)_} $master -> kind]} {
            gui::highlight_inst [$inst getName] $sram_group
        } else {
            gui::highlight_inst [$inst getName] $partition_group
            set kind $master
        }
        # A character of the label font takes about 0.8 pixel a point
        set box [$inst getBBox]
        set room [expr {0.9 * [$box getDX] / $dbu / $scale}]
        set text "$name $kind"
        if {$room < 0.8 * 8 * [string length $text]} {
            set text $kind
        }
        set text_size [expr {min($font, int($room / (0.8 * [string length $text])),
            int(0.6 * [$box getDY] / $dbu / $scale))}]
        if {$text_size >= 8} {
            gui::add_label [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] $text center white $text_size
        }
    }

    # Spare groups, a white mark at the middle of each
    set spares [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend spares $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict for {group points} $spares {
        set xs [lmap {x y} $points {set x}]
        set ys [lmap {x y} $points {set y}]
        gui::add_label [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] "\u25c6" center white $font
    }

    # Legend
    set index 0
    foreach {group label} $entries {
        incr index
        if {$group eq "spare"} {
            gui::add_label $legend_x($index) $legend_y($index) "\u25c6" "left center" white $font
        } else {
            set hex [string range [lindex $colours($group) 1] 1 end]
            gui::add_label $legend_x($index) $legend_y($index) "\u2588\u2588" "left center" "#${hex}b0" $font
        }
        gui::add_label [expr {$legend_x($index) + 3.0 * $font * $scale}] $legend_y($index) $label \
            "left center" "#e0e0e0" $font
    }

    save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
}

# Highlights and labels need the GUI, and with -gui on the offscreen
# platform save_image writes nothing. The GUI is therefore opened here,
# runs the drawing and closes again.
gui::show draw false
