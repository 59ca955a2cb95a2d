source flow/load.tcl

set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# PARASITICS
# Extracted wires where the stage wrote them, else estimates from the
# placement.
if {[info exists ::env(SPEF_DIR)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(SPEF_DIR)/$::env(LEVEL)_$corner.spef
    }
    set source "extracted"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}

# ARRIVALS
# A register's clock arrival is taken midway between the early and the
# late edge, as the port budgets take it; spread and skew are the range
# of these over the registers.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# A hardened block stands for its registers by the range that its own
# clock report measured behind each clock pin (its clocks are named after
# their ports), added to the arrival at the pin. Without that report the
# tree delays of its timing view stand in, read at the pin's slew; their
# earliest sink may be an SRAM, so the range is then wider than the
# flip-flops' alone.
proc block_reports {} {
    set ranges [dict create]
    if {![info exists ::env(HARDENED_CLOCK_REPORTS)]} {
        return $ranges
    }
    foreach file $::env(HARDENED_CLOCK_REPORTS) {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line {^clock report of (\S+) \(extracted\)} $text -> level]} {
            error "clock report: $file is no report of an extracted layout"
        }
        set parsed [regexp -all -inline -line \
            {^(\S+) (\S+) (capture registers|flip-flops): \d+ clock pins, arrivals (-?[0-9.]+) to (-?[0-9.]+) ns$} $text]
        set lines [regexp -all -line {^\S+ \S+ (capture registers|flip-flops):} $text]
        if {$lines == 0 || $lines != [llength $parsed] / 6} {
            error "clock report: $file has [expr {$lines - [llength $parsed] / 6}] unreadable figure lines of $lines"
        }
        foreach {line corner clock kind early late} $parsed {
            dict set ranges $level $corner $clock [expr {$kind eq "flip-flops" ? "core" : "capture"}] [list $early $late]
        }
    }
    return $ranges
}
set block_ranges [block_reports]

proc view_tree_delays {} {
    set delays [dict create]
    foreach corner $::env(CORNERS) {
        foreach file $::env(LIB_FILES_$corner) {
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {![regexp {timing_type *: *(min|max)_clock_tree_path} $text]} continue
            set templates [dict create]
            foreach {all name index} [regexp -all -inline \
                {lu_table_template\s*\(\s*(\S+?)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
                dict set templates $name [split [string map {" " ""} $index] ,]
            }
            set cell ""
            set pin ""
            set kind ""
            set table ""
            foreach line [split $text \n] {
                if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                    set cell $name
                } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                    set pin $name
                } elseif {[regexp {timing_type *: *(min|max)_clock_tree_path} $line -> side]} {
                    set kind $side
                } elseif {$kind ne "" && [regexp {cell_rise\s*\(\s*(\S+?)\s*\)} $line -> name]} {
                    set table $name
                } elseif {$kind ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> values]} {
                    set values [split [string map {" " ""} $values] ,]
                    set index [expr {[dict exists $templates $table] ? [dict get $templates $table] : {0}}]
                    dict set delays $corner $cell $pin $kind [list $index $values]
                    set kind ""
                }
            }
        }
    }
    return $delays
}
set tree_delays [view_tree_delays]

# Linear in the table between its points, held at its ends.
proc table_at {table slew} {
    lassign $table index values
    if {[llength $values] == 1 || $slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        if {$slew <= $high} {
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        }
    }
    return [lindex $values end]
}

# The arrivals that stand for the registers behind one clock pin: the pin
# itself for a flip-flop, the earliest and latest register for a block.
proc sink_arrivals {pin corner role} {
    global tree_delays block_ranges
    set at [arrival $pin $corner]
    if {$at eq ""} {
        return ""
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set port [get_property [get_property $pin liberty_port] name]
    if {[dict exists $block_ranges $cell]} {
        if {![dict exists $block_ranges $cell $corner $port $role]} {
            return ""
        }
        lassign [dict get $block_ranges $cell $corner $port $role] early late
        return [list [expr {$at + $early}] [expr {$at + $late}]]
    }
    if {[dict exists $tree_delays $corner $cell $port]} {
        set delays [dict get $tree_delays $corner $cell $port]
        if {![dict exists $delays min] || ![dict exists $delays max]} {
            return ""
        }
        set slew [get_property $pin slew_max]
        return [list [expr {$at + [table_at [dict get $delays min] $slew]}] \
            [expr {$at + [table_at [dict get $delays max] $slew]}]]
    }
    return [list $at]
}

proc is_block {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    return [[$inst getMaster] isBlock]
}

proc is_hardened {pin} {
    global tree_delays
    set cell [get_property [get_property $pin instance] ref_name]
    foreach corner [dict keys $tree_delays] {
        if {[dict exists $tree_delays $corner $cell]} {
            return 1
        }
    }
    return 0
}

# Range of the arrivals over a set of clock pins at one corner, or an
# empty list where any of them has none.
proc arrival_range {pins corner role} {
    set values {}
    foreach pin $pins {
        set found [sink_arrivals $pin $corner $role]
        if {![llength $found]} {
            puts "no clock arrival at [get_full_name $pin] ($corner)"
            return {}
        }
        lappend values {*}$found
    }
    if {![llength $values]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc check {label value limit} {
    if {$value eq "" || ![string is double -strict $value]} {
        fail "$label: no figure"
        return
    }
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s %s: %.3f ns (target %.3f ns)" $verdict $label $value $limit]
    if {$verdict eq "FAIL"} {
        global failures
        incr failures
    }
}

puts "clock report of $::env(LEVEL) ($source)"

# LANE CAPTURE
# The capture registers are those that the lane data pins reach; at the
# top they stand behind the partitions' lane pins.
set lanes [dict create]
if {$::env(LANE_DATA_PORTS) ne ""} {
    set lane_ports [get_ports $::env(LANE_DATA_PORTS)]
    set paths [find_timing_paths -from $lane_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set clock [get_name [$path target_clk]]
        set endpoint [$path endpoint]
        if {[get_property $endpoint is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_property $endpoint instance]] {
            if {![get_property $clock_pin is_clock] || [get_property $clock_pin direction] ne "input"} continue
            if {[is_block $clock_pin] && ![is_hardened $clock_pin]} continue
            if {$clock in [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
                dict lappend lanes $clock $clock_pin
            }
        }
    }
    if {![dict size $lanes]} {
        fail "lane capture: no register behind $::env(LANE_DATA_PORTS)"
    }
}
foreach corner $::env(CORNERS) {
    dict for {clock pins} $lanes {
        set pins [lsort -unique $pins]
        set range [arrival_range $pins $corner capture]
        if {![llength $range]} {
            fail "$corner $clock capture: no arrival"
            continue
        }
        lassign $range early late
        puts [format "%s %s capture registers: %d clock pins, arrivals %.3f to %.3f ns" \
            $corner $clock [llength $pins] $early $late]
        check "$corner $clock capture insertion" $late $::env(LANE_INSERTION_NS)
        check "$corner $clock capture spread" [expr {$late - $early}] $::env(LANE_SPREAD_NS)
    }
}

# CORE FLIP-FLOPS
# Every register of the core clock counts, those inside the partitions by
# their views; SRAMs and clock gates are no flip-flops.
set core_pins {}
foreach pin [all_registers -clock $::env(CORE_CLOCK) -clock_pins] {
    if {[is_block $pin] && ![is_hardened $pin]} continue
    # A partition shows all its clock pins here; only the core's counts.
    if {$::env(CORE_CLOCK) ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend core_pins $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock] || ![is_hardened $pin]} continue
        if {$::env(CORE_CLOCK) in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend core_pins $pin
        }
    }
}
set core_pins [lsort -unique $core_pins]
if {![llength $core_pins]} {
    fail "$::env(CORE_CLOCK): no flip-flops"
}
foreach corner $::env(CORNERS) {
    set range [arrival_range $core_pins $corner core]
    if {![llength $range]} {
        fail "$corner $::env(CORE_CLOCK): no arrival"
        continue
    }
    lassign $range early late
    puts [format "%s %s flip-flops: %d clock pins, arrivals %.3f to %.3f ns" \
        $corner $::env(CORE_CLOCK) [llength $core_pins] $early $late]
    check "$corner $::env(CORE_CLOCK) insertion" $late $::env(CORE_INSERTION_NS)
    check "$corner $::env(CORE_CLOCK) skew" [expr {$late - $early}] $::env(CORE_SKEW_NS)
}

# SRAM OFFSETS
# Each SRAM's clock against the mean of the registers at its outputs; the
# slow corner is held to the offset's window.
set sram_count 0
foreach inst [$block getInsts] {
    if {![string match $::env(EARLY_CLOCK_MASTERS) [[$inst getMaster] getName]]} continue
    incr sram_count
    set cell [get_cells [$inst getName]]
    # Clock pins that carry a clock: the BIST clock is tied off.
    set clock_pins [lmap pin [get_pins -of_objects $cell] {
        expr {[get_property $pin is_clock] && [llength [get_property $pin clocks]] ? $pin : [continue]}
    }]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set read_pins {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
            if {[get_property $clock_pin is_register_clock]} {
                lappend read_pins $clock_pin
            }
        }
    }
    set read_pins [lsort -unique $read_pins]
    foreach corner $::env(CORNERS) {
        set reads [lmap pin $read_pins {arrival $pin $corner}]
        set clocks [lmap pin $clock_pins {arrival $pin $corner}]
        if {![llength $reads] || ![llength $clocks] || "" in $reads || "" in $clocks} {
            fail "$corner SRAM [$inst getName]: no arrival"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$reads] / double([llength $reads])}]
        set offset [expr {$mean - [tcl::mathfunc::max {*}$clocks]}]
        set low [expr {$::env(SRAM_CLOCK_OFFSET) - $::env(SRAM_OFFSET_TOLERANCE)}]
        set high [expr {$::env(SRAM_CLOCK_OFFSET) + $::env(SRAM_OFFSET_TOLERANCE)}]
        set verdict "INFO"
        if {$corner eq [lindex $::env(CORNERS) 0]} {
            set verdict [expr {$offset >= $low && $offset <= $high ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr failures
            }
        }
        puts [format "%s %s SRAM %s: clock %.3f ns, %d read registers at %.3f ns, offset %.3f ns (%.2f to %.2f ns)" \
            $verdict $corner [$inst getName] [tcl::mathfunc::max {*}$clocks] [llength $reads] $mean $offset $low $high]
    }
}

if {$failures} {
    puts "clock report: $failures figure(s) missing or over target"
    exit 1
}
puts "clock report: all figures within target"
