set mode $::env(MODE)
set corner $::env(CORNER)
set listed 10 ;# crossing paths per side

source scripts/flat_load.tcl

proc number {value what} {
    if {![string is double -strict $value]} {
        error "flat timing: $what is '$value', not a number"
    }
    return $value
}

# Each figure is read from the report line that the command prints. The
# timer's warnings may come first, and are passed on.
proc figure {command pattern} {
    with_output_to_variable text { {*}$command -digits 3 }
    set value ""
    foreach line [split [string trim $text] \n] {
        if {![regexp "^$pattern (-?\[0-9.\]+)\\s*\$" $line -> value]} {
            puts $line
        }
    }
    if {$value eq ""} {
        error "flat timing: '$command' printed no '$pattern'"
    }
    return [number $value $command]
}

proc pin_name {pin} {
    set name [get_full_name $pin]
    return [expr {[get_property $pin is_port] ? "$name (port)" : $name}]
}

# WHOLE DESIGN
set setup_worst [figure {report_worst_slack -max} "worst slack max"]
set setup_tns [figure {report_tns -max} "tns max"]
set hold_worst [figure {report_worst_slack -min} "worst slack min"]
set hold_tns [figure {report_tns -min} "tns min"]

# BY PATH GROUP
set groups [dict create]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        dict set groups [$end path_group_name] $side [number [get_property $end slack] "$side slack"]
    }
}
if {[dict size $groups] == 0} {
    error "flat timing: no timed path"
}

# ACROSS PARTITION EDGES
# Every path through a partition's pins: between neighbours, between the
# top and a partition, and from the top's ports into a partition.
set edge_pins [get_pins [lmap name $partitions { string cat $name /* }]]
set crossing [dict create]
foreach side {max min} {
    set ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count $listed \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "flat timing: no $side path crosses a partition edge"
    }
    set ranked [lsort -real -index 0 [lmap end $ends {
        list [number [get_property $end slack] "$side slack"] $end
    }]]
    dict set crossing $side [lrange $ranked 0 [expr {$listed - 1}]]
}

# REPORT
puts ""
puts "flat timing of $::env(LEVEL), $mode mode, $corner corner"
foreach line $flat_header {
    puts $line
}
puts ""
puts [format "summary %s %s: setup worst %.3f ns, TNS %.3f ns; hold worst %.3f ns, TNS %.3f ns" \
    $mode $corner $setup_worst $setup_tns $hold_worst $hold_tns]
puts ""
puts [format "%-24s %10s %10s" "Path group" "Setup (ns)" "Hold (ns)"]
foreach group [lsort -dictionary [dict keys $groups]] {
    set values {}
    foreach side {max min} {
        if {[dict exists $groups $group $side]} {
            lappend values [format %.3f [dict get $groups $group $side]]
        } else {
            lappend values -
        }
    }
    puts [format "%-24s %10s %10s" $group {*}$values]
}
foreach side {max min} title {"setup" "hold"} {
    puts ""
    puts "Worst $title paths across a partition edge"
    puts [format "%10s  %-16s %s" "Slack (ns)" Group "Startpoint -> endpoint"]
    foreach entry [dict get $crossing $side] {
        lassign $entry slack end
        puts [format "%10.3f  %-16s %s -> %s" $slack [$end path_group_name] \
            [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
    }
}
foreach side {max min} {
    puts ""
    sta::report_path_end [lindex [dict get $crossing $side] 0 1]
}
puts ""
puts "flat timing of $::env(LEVEL), $mode mode, $corner corner: done"
