read_db $::env(DB_IN)
set block [ord::get_db_block]
set problems {}

proc problem {text} {
    lappend ::problems $text
}

# CELLS
proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc signal_iterms {inst direction} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }
}

# A cell with one signal input and one output (buffer, inverter, delay
# cell) passes a scan link on; the result is {input output}, or empty.
proc pass_pins {inst} {
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    set inputs [signal_iterms $inst INPUT]
    set outputs [signal_iterms $inst OUTPUT]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [concat $inputs $outputs]
    }
    return {}
}

proc inverts {inst} {
    return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# SCAN LOADS
# Scan inputs that a net reaches through pass cells, each as
# {kind term inversions}: kind flop (an SCD pin), partition (a partition's
# scan input) or port (a scan output). Every other load is functional and
# left out.
proc scan_loads {net {inversions 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [pin_name $iterm]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[\d+\]$} $pin]} {
                lappend loads [list partition $iterm $inversions]
            }
            continue
        }
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend loads [list flop $iterm $inversions]
            continue
        }
        set pins [pass_pins $inst]
        if {$pins eq {}} continue
        set next [[lindex $pins 1] getNet]
        if {$next ne "NULL" && ![dict exists $::passed $next]} {
            dict set ::passed $next 1
            lappend loads {*}[scan_loads $next [expr {$inversions + [inverts $inst]}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
            lappend loads [list port $bterm $inversions]
        }
    }
    return $loads
}

proc loads_of {net} {
    set ::passed [dict create $net 1]
    return [scan_loads $net]
}

# ELEMENTS
# A chain element is a scan flop, a partition's own chain ({inst index})
# or a port; its key names it in the reports.
proc element_name {element} {
    lassign $element kind object index
    switch $kind {
        flop {return [$object getName]}
        partition {return "[$object getName] chain $index"}
        port {return [$object getName]}
    }
}

# The nets that leave an element, each with the inversion of its pin.
proc element_outputs {element} {
    lassign $element kind object index
    set outputs {}
    switch $kind {
        flop {
            foreach {pin inversion} {Q 0 Q_N 1} {
                set iterm [$object findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend outputs [list [$iterm getNet] $inversion]
                }
            }
        }
        partition {
            set iterm [$object findITerm "scan_out\[$index\]"]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend outputs [list [$iterm getNet] 0]
            }
        }
        port {
            if {[$object getNet] ne "NULL"} {
                lappend outputs [list [$object getNet] 0]
            }
        }
    }
    return $outputs
}

proc load_element {load} {
    lassign $load kind term
    switch $kind {
        flop {return [list flop [$term getInst] {}]}
        partition {
            regexp {^scan_in\[(\d+)\]$} [pin_name $term] -> index
            return [list partition [$term getInst] $index]
        }
        port {return [list port $term {}]}
    }
}

# Every element that follows an element, as {element inversions}.
proc successors {element} {
    set found {}
    foreach output [element_outputs $element] {
        lassign $output net inversion
        foreach load [loads_of $net] {
            lappend found [list [load_element $load] [expr {[lindex $load 2] + $inversion}]]
        }
    }
    return $found
}

# CLOCKS
# A clock pin's port, back through buffers, inverters and clock gates; an
# odd number of inverters gives the falling edge.
set clock_of_net [dict create]
proc clock_port {net} {
    global clock_of_net
    if {$net eq "NULL"} {
        return "no clock"
    }
    if {[dict exists $clock_of_net $net]} {
        return [dict get $clock_of_net $net]
    }
    set start $net
    set inversions 0
    set clock "no clock port"
    for {set steps 0} {$steps < 100} {incr steps} {
        set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
        if {[llength $bterms]} {
            set clock [[lindex $bterms 0] getName]
            if {$inversions % 2} {
                append clock " falling"
            }
            break
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq {}} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set input [$inst findITerm CLK]
        } else {
            set pins [pass_pins $inst]
            if {$pins eq {}} break
            set input [lindex $pins 0]
            incr inversions [inverts $inst]
        }
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    dict set clock_of_net $start $clock
    return $clock
}

# A partition's chain shifts on the partition pin that its own chain list
# names.
set partition_clock_pins [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
    set channel [open $::env(PARTITION_CHAINS)]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "chain"} {
            dict set partition_clock_pins [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $channel
}

proc element_clock {element} {
    lassign $element kind object index
    if {$kind eq "flop"} {
        return [clock_port [[$object findITerm CLK] getNet]]
    }
    if {![dict exists $::partition_clock_pins $index]} {
        return ""
    }
    set pin [$object findITerm [dict get $::partition_clock_pins $index]]
    return [expr {$pin eq "NULL" ? "no clock" : [clock_port [$pin getNet]]}]
}

# SCAN FLOPS, PARTITION CHAINS, PORTS
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        problem "[$inst getName] is a flip-flop without scan ($master)"
    }
}
set partition_chains {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [pin_name $iterm] -> index]} {
            lappend partition_chains [list partition $inst $index]
        }
    }
}
set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_ins [list $index $bterm]
    }
}
set scan_ins [lsort -integer -index 0 $scan_ins]
if {![llength $scan_ins]} {
    problem "no scan_in port"
}

# WALK
# Each chain is followed from its scan input along every branch. A branch
# must end on the chain's own scan output; a fork, a dead end, a wrong
# scan output and an element met twice are faults. The first branch gives
# the chain's order.
set chain_of [dict create]
set chains [dict create]
foreach item $scan_ins {
    lassign $item index bterm
    set order {}
    set inversions 0
    set first_branch 1
    set pending [list [list [list port $bterm {}] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item element path_inversions
        set next [successors $element]
        if {[llength $next] > 1} {
            problem "chain $index forks at [element_name $element]: [llength $next] scan inputs\
                ([join [lmap item [lrange $next 0 3] {element_name [lindex $item 0]}] {, }])"
        }
        if {![llength $next]} {
            problem "chain $index ends at [element_name $element], which reaches no scan input and no scan output"
            set first_branch 0
            continue
        }
        set branches {}
        foreach item $next {
            lassign $item successor steps
            set total [expr {$path_inversions + $steps}]
            if {[lindex $successor 0] eq "port"} {
                set name [[lindex $successor 1] getName]
                if {$name ne "scan_out\[$index\]"} {
                    problem "chain $index ends at $name"
                } elseif {$first_branch} {
                    set inversions $total
                }
                set first_branch 0
                continue
            }
            set key [element_name $successor]
            if {[dict exists $chain_of $key]} {
                set other [dict get $chain_of $key]
                if {$other == $index} {
                    problem "chain $index loops at $key"
                } else {
                    problem "$key is on chains $other and $index"
                }
                set first_branch 0
                continue
            }
            dict set chain_of $key $index
            if {$first_branch && $successor eq [lindex $next 0 0]} {
                lappend order $successor
            }
            lappend branches [list $successor $total]
        }
        # The first branch is followed first, depth first.
        set pending [concat $branches $pending]
    }
    dict set chains $index [list $order [expr {$inversions % 2}]]
}

# LEFT OUT
# Flops and partition chains that no scan input reaches; a run of them
# that comes back on itself is reported as a loop.
set left {}
foreach flop $flops {
    if {![dict exists $chain_of [$flop getName]]} {
        lappend left [list flop $flop {}]
    }
}
foreach element $partition_chains {
    if {![dict exists $chain_of [element_name $element]]} {
        lappend left $element
    }
}
set loops {}
set state [dict create]
foreach element $left {
    set key [element_name $element]
    if {[dict exists $state $key]} continue
    dict set state $key open
    set stack [list [list $element $key [successors $element]]]
    while {[llength $stack]} {
        lassign [lindex $stack end] at key next
        if {![llength $next]} {
            dict set state $key done
            set stack [lrange $stack 0 end-1]
            continue
        }
        lset stack end 2 [lrange $next 1 end]
        set successor [lindex $next 0 0]
        if {[lindex $successor 0] eq "port"} continue
        set name [element_name $successor]
        if {[dict exists $chain_of $name]} continue
        if {![dict exists $state $name]} {
            dict set state $name open
            lappend stack [list $successor $name [successors $successor]]
        } elseif {[dict get $state $name] eq "open"} {
            set ring [lmap item $stack {lindex $item 1}]
            set ring [lrange $ring [lsearch -exact $ring $name] end]
            if {[llength $ring] == 1} {
                lappend loops "$name shifts its own output"
            } else {
                lappend loops "loop of [llength $ring] elements: [join [lrange $ring 0 3] { -> }][expr {[llength $ring] > 4 ? { -> ...} : {}}]"
            }
        }
    }
}
foreach text [lrange $loops 0 9] {
    problem $text
}
if {[llength $loops] > 10} {
    problem "[llength $loops] loops in all"
}
if {[llength $left]} {
    set names [lmap element $left {element_name $element}]
    problem "[llength $left] elements are on no chain: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? {, ...} : {}}]"
}

# CLOCK OF EACH CHAIN
# Every element of a chain shifts on one clock port, taken from its
# first element.
set clocks [dict create]
set unknown {}
dict for {index chain} $chains {
    lassign $chain order
    set clock ""
    foreach element $order {
        set own [element_clock $element]
        if {$own eq ""} {
            lappend unknown [element_name $element]
        } elseif {$clock eq ""} {
            set clock $own
        } elseif {$own ne $clock} {
            problem "chain $index on $clock holds [element_name $element] on $own"
        }
    }
    if {![llength $order]} {
        problem "chain $index holds no flop and no partition chain"
    } elseif {[string match "no clock*" $clock]} {
        problem "chain $index: $clock"
    }
    dict set clocks $index $clock
}
if {[llength $unknown]} {
    problem "no clock pin for [join $unknown {, }]: the partition's chain list (PARTITION_CHAINS) names none"
}

# CHAIN LIST
# The format of the stitch stage's list: a chain line, then one line per
# element in shift order, the first to take scan_in first.
set total 0
dict for {index chain} $chains {
    lassign $chain order inverted
    set flop_count [llength [lsearch -all -index 0 $order flop]]
    set partitions [lmap element $order {expr {[lindex $element 0] eq "partition" ? [element_name $element] : [continue]}}]
    set clock [dict get $clocks $index]
    incr total $flop_count
    puts [format "chain %d: %s, %d flops%s%s" $index [expr {$clock eq "" ? "no clock" : $clock}] $flop_count \
        [expr {[llength $partitions] ? " after [join $partitions {, }]" : ""}] [expr {$inverted ? ", inverted" : ""}]]
}

if {[llength $problems]} {
    foreach text $problems {
        puts "FAIL $text"
    }
    puts "FAIL chain trace of $::env(DB_IN): [llength $problems] [expr {[llength $problems] == 1 ? "fault" : "faults"}]"
    exit 1
}

set channel [open $::env(CHAINS_OUT) w]
dict for {index chain} $chains {
    lassign $chain order inverted
    puts $channel [join [list chain $index [dict get $clocks $index] "scan_in\[$index\]" "scan_out\[$index\]" $inverted] \t]
    set position 0
    foreach element $order {
        incr position
        lassign $element kind object inner
        if {$kind eq "flop"} {
            puts $channel [join [list flop $index $position [$object getName]] \t]
        } else {
            puts $channel [join [list partition $index $position [$object getName] $inner] \t]
        }
    }
}
close $channel
puts "PASS chain trace: [dict size $chains] chains, $total of [llength $flops] scan flops, [llength $partition_chains]\
    partition chains, written to $::env(CHAINS_OUT)"
