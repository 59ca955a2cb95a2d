set mode $::env(MODE)
set corner $::env(CORNER)
set listed 10 ;# paths per list
set negative_limit 1000 ;# negative endpoints counted per group

# PARTITION CROSSINGS
# The clock crossings inside a partition are declared by its own SDC alone.
# Its clock-to-clock exceptions are read here, with every other command of
# that SDC ignored, and set again on each instance once the design is loaded.
proc record_clock {args} {
    set port [lindex $args end 0 1]
    set position [lsearch -exact $args -name]
    set name [expr {$position < 0 ? $port : [lindex $args $position+1]}]
    dict set ::partition_clock_ports $name $port
}

proc record_exception {command args} {
    lappend ::partition_exceptions [list $command $args]
}

set partition_clock_ports [dict create]
set partition_exceptions {}
set reader [interp create]
$reader eval {
    proc source {args} {}
    proc unknown {args} {}
    proc get_clocks {args} { lmap name [lindex $args end] { list clock $name } }
    proc get_ports {args} { lmap name [lindex $args end] { list port $name } }
}
$reader alias create_clock record_clock
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command record_exception $command
}
set channel [open $::env(PARTITION_SDC)]
$reader eval [read $channel]
close $channel
interp delete $reader

source scripts/flat_load.tcl

# CROSSINGS PER INSTANCE
# Each exception is bound to the registers of one instance on both sides,
# so no path between the same clocks elsewhere is excused.
proc clock_names {objects} {
    if {[llength $objects] == 0 || [llength [lsearch -all -inline -not -index 0 $objects clock]]} {
        return {}
    }
    return [lmap object $objects { lindex $object 1 }]
}

# The top's clock that reaches one of the partition's clocks in an instance
proc top_clock {instance clock} {
    if {![dict exists $::partition_clock_ports $clock]} {
        error "flat timing: $::env(PARTITION_SDC) creates no clock $clock"
    }
    set pin [get_pins -quiet $instance/[dict get $::partition_clock_ports $clock]]
    set clocks [expr {[llength $pin] ? [get_property $pin clocks] : {}}]
    if {[llength $clocks] != 1} {
        error "flat timing: $instance/[dict get $::partition_clock_ports $clock] carries\
            [llength $clocks] clocks, not one"
    }
    return [lindex $clocks 0]
}

set register_names [dict create]
proc registers_inside {instance clock} {
    set name [get_name $clock]
    if {![dict exists $::register_names $name]} {
        dict set ::register_names $name [lmap cell [all_registers -clock $clock -cells] { get_full_name $cell }]
    }
    set inside [lsearch -all -inline -glob [dict get $::register_names $name] $instance/*]
    if {[llength $inside] == 0} {
        error "flat timing: no register of $name in $instance"
    }
    return [get_cells $inside]
}

set crossing_notes {}
foreach exception $partition_exceptions {
    lassign $exception command arguments
    set options {}
    set value {}
    set from {}
    set to {}
    set unknown_options {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from { set from [lindex $arguments [incr index]] }
            -to { set to [lindex $arguments [incr index]] }
            -setup - -hold - -ignore_clock_latency { lappend options $word }
            default {
                if {[string match -* $word]} {
                    lappend unknown_options $word
                } else {
                    lappend value $word
                }
            }
        }
    }
    set from_clocks [clock_names $from]
    set to_clocks [clock_names $to]
    set clock_based [expr {[llength [lsearch -all -index 0 [concat $from $to] clock]] > 0}]

    # Exceptions on the partition's ports end at its pins, which the top's
    # own constraints take over.
    if {!$clock_based} {
        continue
    }
    if {[llength $from_clocks] == 0 || [llength $to_clocks] == 0 || [llength $unknown_options]} {
        error "flat timing: cannot set the partition's '$command $arguments' on its instances"
    }

    foreach instance $partitions {
        foreach from_clock $from_clocks {
            foreach to_clock $to_clocks {
                set launch [top_clock $instance $from_clock]
                set capture [top_clock $instance $to_clock]
                set starts [registers_inside $instance $launch]
                set ends [registers_inside $instance $capture]
                $command {*}$options {*}$value -from $starts -to $ends
                lappend crossing_notes [format "crossing   %s: %s %s from %s (%d registers) to %s (%d registers)" \
                    $instance $command [concat $options $value] [get_name $launch] [llength $starts] \
                    [get_name $capture] [llength $ends]]
            }
        }
    }
}
if {[llength $crossing_notes] == 0} {
    error "flat timing: $::env(PARTITION_SDC) declares no clock crossing"
}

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

# NEGATIVE SLACK
# Every endpoint below zero is counted in its path group, and the worst of
# each group are listed.
set failures {}
set negative [dict create]
set check_names {max setup min hold}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count $negative_limit -endpoint_path_count 1 \
        -slack_max 0.0 -sort_by_slack] {
        set slack [number [get_property $end slack] "$side slack"]
        if {$slack < 0.0} {
            dict lappend negative [list [$end path_group_name] $side] [list $slack $end]
        }
    }
}
foreach key [lsort -dictionary [dict keys $negative]] {
    lassign $key group side
    set ends [lsort -real -index 0 [dict get $negative $key]]
    set count [llength $ends]
    if {$count >= $negative_limit} {
        set count "$negative_limit or more"
    }
    lappend failures [format "FAIL %s %s: %s slack %.3f ns in path group %s, %s endpoints below zero" \
        $mode $corner [dict get $check_names $side] [lindex $ends 0 0] $group $count]
    dict set negative $key [lrange $ends 0 [expr {$listed - 1}]]
}
foreach {figure side} [list $setup_worst max $hold_worst min] {
    set check [dict get $check_names $side]
    if {$figure < 0.0 && [llength [lsearch -all -glob $failures "FAIL *: $check slack *"]] == 0} {
        lappend failures [format "FAIL %s %s: %s slack %.3f ns outside every path group" \
            $mode $corner $check $figure]
    }
}

# REPORT
puts ""
puts "flat timing of $::env(LEVEL), $mode mode, $corner corner"
foreach line $flat_header {
    puts $line
}
foreach line $crossing_notes {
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
if {[dict size $negative]} {
    puts ""
    puts "Paths below zero slack, worst $listed of each group"
    puts [format "%-6s %10s  %-16s %s" Check "Slack (ns)" Group "Startpoint -> endpoint"]
    foreach key [lsort -dictionary [dict keys $negative]] {
        foreach entry [dict get $negative $key] {
            lassign $entry slack end
            puts [format "%-6s %10.3f  %-16s %s -> %s" [dict get $check_names [lindex $key 1]] \
                $slack [$end path_group_name] [pin_name [get_property $end startpoint]] \
                [pin_name [get_property $end endpoint]]]
        }
    }
    foreach key [lsort -dictionary [dict keys $negative]] {
        puts ""
        sta::report_path_end [lindex [dict get $negative $key] 0 1]
    }
}
puts ""
if {[llength $failures]} {
    foreach line $failures {
        puts $line
    }
    puts "flat timing of $::env(LEVEL), $mode mode, $corner corner: FAIL, negative slack"
    exit 1
}
puts "flat timing of $::env(LEVEL), $mode mode, $corner corner: done"
