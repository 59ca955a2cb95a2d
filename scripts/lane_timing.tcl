set level $::env(LEVEL)
set corner $::env(CORNER)

# DESIGN
# The partition is read from its routed database with its extracted wires.
# At the top the lanes run into the partitions, so the top is timed flat.
if {$level eq $::env(PARTITION)} {
    read_db $::env(DB_IN)
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_spef $::env(SPEF_FILE)
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "lane timing: no count of unannotated drivers in: $text"
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set header [list "design     $::env(DB_IN), routed, parasitics $::env(SPEF_FILE)" \
        "clocks     propagated" "unannotated drivers $unannotated"]
} else {
    # At the top each lane clock runs from its pin straight into its
    # partition, with no tree of the top's to come, so it is propagated
    # before the top is routed too.
    set clocks_without_top_tree {lane*_clk}
    source scripts/flat_load.tcl
    set header $flat_header
}

proc number {value what} {
    if {![string is double -strict $value]} {
        error "lane timing: $what is '$value', not a number"
    }
    return $value
}

# LANES
# A lane is a group of data ports NAME_data with its clock port NAME_clk.
set lanes {}
foreach port [get_ports *_data*] {
    if {[regexp {^(lane\d*)_data} [get_full_name $port] -> lane] && $lane ni $lanes} {
        lappend lanes $lane
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] == 0} {
    error "lane timing: no lane data ports in $level"
}

# CAPTURE REGISTERS
# A register's clock arrival is the late one of its hold check, and its
# data arrival the late one of its setup check.
proc lane_figures {lane} {
    set ports [get_ports ${lane}_data*]
    if {[get_clocks -quiet ${lane}_clk] eq ""} {
        error "lane timing: no clock ${lane}_clk"
    }
    set data_pins {}
    set setup {}
    set data_arrivals {}
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set pin [get_property $end endpoint]
        lappend data_pins $pin
        lappend setup [number [get_property $end slack] "setup slack at [get_full_name $pin]"]
        lappend data_arrivals [number [get_property $end arrival] "data arrival at [get_full_name $pin]"]
    }
    if {[llength $data_pins] == 0} {
        error "lane timing: ${lane}_data reaches no register"
    }

    set hold {}
    set clock_arrivals {}
    foreach end [find_timing_paths -from $ports -to $data_pins -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        lappend hold [number [get_property $end slack] "hold slack at $pin"]
        set latency [sta::time_sta_ui [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
        lappend clock_arrivals [number $latency "clock arrival at $pin"]
    }
    if {[llength $hold] != [llength $data_pins]} {
        error "lane timing: ${lane}_data has [llength $hold] hold paths to [llength $data_pins] registers"
    }

    set figures [list [llength $data_pins] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
    foreach arrivals [list $clock_arrivals $data_arrivals] {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        lappend figures $low $high [expr {$high - $low}]
    }
    return $figures
}

# INPUT WINDOW
# Where a lane's data is valid against the rising edge of its clock, as
# the constraints give it on the worst setup and hold paths: the launch
# edge, its latency and the external delay, against the capture edge.
proc report_figure {text pattern what} {
    if {![regexp -line $pattern $text -> value]} {
        error "lane timing: no $what in the report"
    }
    return $value
}

proc lane_window {lane} {
    set ports [get_ports ${lane}_data*]
    set window {}
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -from $ports -path_delay $side -group_path_count 1 -digits 4
        }
        set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
        if {[llength $edges] < 8} {
            error "lane timing: no launch and capture edge of ${lane}_data at $side"
        }
        lassign $edges -> launch launch_clock launch_edge -> capture capture_clock capture_edge
        if {"$launch_clock $capture_clock $launch_edge $capture_edge" ne "${lane}_clk ${lane}_clk rise rise"} {
            error "lane timing: ${lane}_data runs from $launch_clock $launch_edge to $capture_clock $capture_edge"
        }
        set latency [report_figure $text {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} "launch latency"]
        set external [report_figure $text {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+input external delay} "input delay"]
        set valid [expr {$launch + $latency + $external}]
        lappend window [expr {$side eq "max" ? $capture - $valid : $valid - $capture}]
    }
    return $window
}

# TABLE
set rows {}
foreach lane $lanes {
    lappend rows [list $lane {*}[lane_figures $lane]]
}
puts ""
puts "lane timing of $level at the $corner corner"
foreach line $header {
    puts $line
}
puts ""
puts [format "%-6s %-6s %8s %8s %8s  %-26s  %-26s" Lane Corner Captures Setup Hold \
    "Clock arrival (late)" "Data arrival (late)"]
puts [format "%-6s %-6s %8s %8s %8s  %8s %8s %8s  %8s %8s %8s" "" "" "" (ns) (ns) min max spread min max spread]
foreach row $rows {
    lassign $row lane captures setup hold clock_low clock_high clock_spread data_low data_high data_spread
    puts [format "%-6s %-6s %8d %8.3f %8.3f  %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f" $lane $corner $captures \
        $setup $hold $clock_low $clock_high $clock_spread $data_low $data_high $data_spread]
}
puts ""
foreach lane $lanes {
    lassign [lane_window $lane] before after
    puts [format "window %s %s: valid from %.4f ns before to %.4f ns after the rising edge of %s at its pin" \
        $lane $corner $before $after ${lane}_clk]
}
puts ""
puts "lane timing of $level at $corner: [llength $rows] of [llength $lanes] lanes timed"
