set role $::env(CHECK_ROLE)
set out $::env(FIGURES_OUT)
set failures 0

proc report {status rule text} {
    global failures
    puts [format "%-4s %-16s %s" $status $rule $text]
    if {$status eq "FAIL"} {
        incr failures
    }
}

# Worst slack of the paths that start at one lane's data ports, in ns.
proc lane_slack {lane side scene} {
    set ends [find_timing_paths -from [get_ports ${lane}_data*] -path_delay $side -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return NONE
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

proc figures_of {file} {
    set channel [open $file]
    set figures {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

# Compares this session's figures with those of another session within a
# tolerance in ns.
proc compare {rule figures reference tolerance} {
    set checked [dict remove $reference warnings]
    if {[dict size $checked] == 0} {
        report FAIL $rule "no figures to compare with"
        return
    }
    set worst 0.0
    set faults {}
    dict for {key value} $checked {
        if {![dict exists $figures $key]} {
            lappend faults "$key missing"
            continue
        }
        set mine [dict get $figures $key]
        if {$mine eq "NONE" || $value eq "NONE"} {
            if {$mine ne $value} {
                lappend faults "$key $mine against $value"
            }
            continue
        }
        set gap [expr {abs($mine - $value)}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > $tolerance} {
            lappend faults "$key $mine against $value"
        }
    }
    if {[llength $faults]} {
        report FAIL $rule "[llength $faults] of [dict size $checked] figures apart: [lrange $faults 0 3]"
    } else {
        report PASS $rule [format "%d figures within %.3f ns (largest gap %.4f ns)" [dict size $checked] \
            $tolerance $worst]
    }
}

set lanes {lane0 lane1 lane2 lane3}
set figures {}

if {$role eq "model"} {
    # LIBERTY MODEL
    # The block's cell under a wrapper with its ports, timed by the plain SDC
    # of the functional mode less the commands that name its inner pins.
    set corner $::env(CORNER)
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(BLOCK)_model

    set channel [open $::env(SDC_FILE)]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\s*current_design\b} $line]} continue
        if {[string match *get_pins* $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set model_sdc [file rootname $out].sdc
    set channel [open $model_sdc w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $model_sdc

    set scene [lindex [sta::scenes] 0]
    foreach lane $lanes {
        dict set figures $lane/$corner/setup [lane_slack $lane max $scene]
        dict set figures $lane/$corner/hold [lane_slack $lane min $scene]
    }
    set instances [llength [get_cells -quiet -filter "ref_name == $::env(BLOCK)" *]]
    report [expr {$instances == 1 ? "PASS" : "FAIL"}] "model $corner" \
        "$instances instance of the Liberty cell linked, $dropped commands on inner pins left out"
    compare "model $corner" $figures [dict filter [figures_of $::env(REFERENCE)] key lane*/$corner/*] \
        $::env(MODEL_TOLERANCE_NS)
} else {
    # NETLIST
    # The final netlist with the partition's Liberty at every corner named,
    # annotated with the block's SPEF of each corner.
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIB_FILES_$corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_verilog $::env(NETLIST)
    link_design $::env(BLOCK)
    report PASS "netlist" "[llength [get_cells *]] instances linked"

    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(SPEF_$corner)
    }
    # Only drivers whose nets reach no load may lack wires, such as the
    # chain outputs of the partitions at either end of the strip.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        report FAIL "spef" "no count of unannotated drivers in: $text"
    } else {
        set loaded {}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
                lappend loaded $name
            }
        }
        set text "[join $::env(CORNERS) {, }]: [llength [get_nets *]] nets, $unannotated unannotated drivers"
        if {[llength $loaded]} {
            report FAIL "spef" "$text, [llength $loaded] of them with loads: [lrange $loaded 0 4]"
        } else {
            report PASS "spef" "$text, none of them with a load"
        }
    }

    # CONSTRAINTS
    # The wires are read first, as when the plain SDC was written, so that
    # the port budgets of the source constraints take the same registers.
    if {[info exists ::env(SDC_FILE)]} {
        set ::clock_tree_built 1
        with_output_to_variable text { read_sdc $::env(SDC_FILE) }
        puts $text
        set warnings [regexp -all -line {^\[?(WARNING|ERROR)} $text]
        set_propagated_clock [all_clocks]
        # The plain file may warn where its source does, never more often.
        if {[info exists ::env(REFERENCE)]} {
            set allowed [dict get [figures_of $::env(REFERENCE)] warnings]
            report [expr {$warnings <= $allowed ? "PASS" : "FAIL"}] "sdc" \
                "$::env(SDC_FILE): [llength [all_clocks]] clocks, $warnings warnings (the source $allowed)"
        } else {
            report PASS "sdc" "$::env(SDC_FILE): [llength [all_clocks]] clocks, $warnings warnings"
        }
        dict set figures warnings $warnings

        foreach scene [sta::scenes] {
            set corner [$scene name]
            foreach side {max min} name {setup hold} {
                dict set figures total/$corner/$name [format %.4f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
                dict set figures tns/$corner/$name \
                    [format %.4f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
            }
            foreach lane $lanes {
                if {[llength [get_ports -quiet ${lane}_data*]]} {
                    dict set figures $lane/$corner/setup [lane_slack $lane max $scene]
                    dict set figures $lane/$corner/hold [lane_slack $lane min $scene]
                }
            }
        }
        report_checks -path_delay max -group_path_count 1 -digits 3
        report_checks -path_delay min -group_path_count 1 -digits 3
        if {[info exists ::env(REFERENCE)]} {
            compare "sdc timing" $figures [figures_of $::env(REFERENCE)] $::env(SDC_TOLERANCE_NS)
        }
    }
}

set channel [open $out w]
dict for {key value} $figures {
    puts $channel "$key $value"
}
close $channel

puts "view check $role: $failures failures"
if {$failures} {
    exit 1
}
