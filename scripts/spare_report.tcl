# INPUTS
# The report reads what is there and never starts a stage, so a missing
# file or setting is an error.
foreach name {DB_IN SPEF_DIR CHAINS_FILE SPARE_EXCEPTIONS SPARE_GROUP SPARE_TIE_CELL SPARE_CLOCK_PORT SPARE_GRID SPARE_OMIT
    SPARE_ROWS SPARE_COLUMNS_UM SPARE_BAND SPARE_REACH_UM DISTRIBUTION_FANOUT PARTITION LEVEL CORNERS} {
    if {![info exists ::env($name)]} {
        error "spare report: $name is not set"
    }
}
foreach name {SPARE_GROUP SPARE_TIE_CELL} {
    if {[string trim $::env($name)] eq ""} {
        error "spare report: $name is empty"
    }
}
set spef_files [lmap corner $::env(CORNERS) {file join $::env(SPEF_DIR) $::env(LEVEL)_$corner.spef}]
foreach file [list $::env(DB_IN) $::env(CHAINS_FILE) $::env(SPARE_EXCEPTIONS) {*}$spef_files] {
    if {![file isfile $file]} {
        error "spare report: no file $file"
    }
}

source flow/load.tcl
foreach corner $::env(CORNERS) file $spef_files {
    read_spef -corner $corner $file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins that a net drives, the driver's own pin left out.
proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# NET TRACING
set repeaters [dict create]
proc repeater {inst} {
    global repeaters
    set master [[$inst getMaster] getName]
    if {![dict exists $repeaters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])
            ? ([get_property $cell is_inverter] ? "inverter" : "buffer") : ""}]
    }
    return [dict get $repeaters $master]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Back from a net through buffers, inverters and clock gates to the first
# other driver: {source gates inversions}, where source is a port name, a
# pin as INSTANCE/PIN, or empty for an undriven net.
proc trace_back {net} {
    set gates 0
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [$bterm getName] $gates $inversions]
                }
            }
            break
        }
        set inst [$driver getInst]
        set kind [repeater $inst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
        } elseif {$kind ne ""} {
            incr inversions [expr {$kind eq "inverter"}]
            set net [[input_pin $inst] getNet]
        } else {
            return [list [$inst getName]/[[$driver getMTerm] getName] $gates $inversions]
        }
    }
    return [list "" $gates $inversions]
}

# First net back from this one that no buffer or inverter drives.
proc root_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [repeater [$driver getInst]] eq ""} {
            return $net
        }
        set next [[input_pin [$driver getInst]] getNet]
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# Pins that a net reaches through buffers and inverters.
proc reached_pins {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set output [expr {[repeater $inst] ne "" ? [$inst getFirstOutput] : "NULL"}]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[reached_pins [$output getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# ARRIVALS
# Midway between the early and the late edge, as the clock report takes
# them.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# EXCEPTIONS
# A glob pattern over flop names without the netlist's escapes, then the
# reason why those flops may stand beyond the reach.
set exceptions {}
set channel [open $::env(SPARE_EXCEPTIONS)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
        error "spare report: $::env(SPARE_EXCEPTIONS) line $number gives no reason"
    }
    lappend exceptions [list $pattern $reason]
}
close $channel

# CHAIN LIST
set chain_clock [dict create]
set chain_elements [dict create]
set chain_place [dict create]
set channel [open $::env(CHAINS_FILE)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        chain {
            dict set chain_clock [lindex $fields 1] [lindex $fields 2]
            dict set chain_elements [lindex $fields 1] {}
        }
        flop - partition {
            lassign $fields kind chain position name inner
            if {![dict exists $chain_elements $chain] || $position != [llength [dict get $chain_elements $chain]] + 1} {
                error "spare report: $::env(CHAINS_FILE) lists position $position of chain $chain out of order"
            }
            dict lappend chain_elements $chain [list $kind $name $inner]
            if {$kind eq "flop"} {
                dict set chain_place $name [list $chain $position]
            }
        }
        default {
            error "spare report: $::env(CHAINS_FILE) has an unreadable line '$line'"
        }
    }
}
close $channel
if {![dict size $chain_clock]} {
    error "spare report: $::env(CHAINS_FILE) lists no chain"
}

puts "spare report of $::env(LEVEL) (extracted)"
puts ""

# EXPECTED GROUPS
# The grid, the rows with their columns, and at the top row 0 with one
# group beside each partition's stall flops, numbered on from the columns.
set expected {}
if {[llength $::env(SPARE_GRID)]} {
    lassign $::env(SPARE_GRID) columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {"${row}_$column" in $::env(SPARE_OMIT)} continue
            lappend expected spare_${row}_$column
        }
    }
}
foreach {row height columns} $::env(SPARE_ROWS) {
    foreach column [split $columns /] {
        lappend expected spare_${row}_$column
    }
}
if {[llength $::env(SPARE_BAND)]} {
    set partitions [llength [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $::env(PARTITION) ? $inst : [continue]}
    }]]
    if {!$partitions} {
        error "spare report: a band is set, but $::env(LEVEL) holds no $::env(PARTITION)"
    }
    set first [llength $::env(SPARE_COLUMNS_UM)]
    for {set column $first} {$column < $first + $partitions} {incr column} {
        lappend expected spare_0_$column
    }
}
if {![llength $expected]} {
    error "spare report: the settings give no group"
}

# GROUPS FOUND
set kinds {}
dict set cell_of tie $::env(SPARE_TIE_CELL)
foreach {cell count} $::env(SPARE_GROUP) {
    set kind [regsub {^[^_]+_} $cell ""]
    lappend kinds $kind
    dict set cell_of $kind $cell
    dict set count_of $kind $count
}

set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_\d+_\d+)_(.+)_(\d+)$} $name -> group kind index]} {
        fail "$name is named like a spare but belongs to no group"
        continue
    }
    dict lappend groups $group [list $inst $kind $index]
}

set problems {}
set notes {}
set flops {}
set centers [dict create]
set row_format "%-10s %8s %8s %11s"
set header [list group x_um y_um extent_um]
foreach kind $kinds {
    set width [expr {max([string length $kind], 3)}]
    append row_format " %${width}s"
    lappend header $kind
}
append row_format " %4s %10s %8s %10s"
lappend header ties tie_fanout complete dont_touch
puts [format $row_format {*}$header]

foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set x0 [set y0 [expr {2 ** 62}]]
    set x1 [set y1 [expr {-(2 ** 62)}]]
    set counts [dict create]
    set complete 1
    set held 1
    set ties 0
    set tie_fanout 0
    foreach member $members {
        lassign $member inst kind index
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        dict incr counts $kind
        set master [[$inst getMaster] getName]
        set flop [expr {[$inst findITerm SCD] ne "NULL"}]
        if {![dict exists $cell_of $kind] || ($kind ne "tie" && $index >= [dict get $count_of $kind])} {
            lappend problems "$group: [$inst getName] ($master) is no cell of the group's list"
            set complete 0
            continue
        }
        # The flops are left free for repair, which may size them.
        set listed [dict get $cell_of $kind]
        if {$master ne $listed} {
            if {$flop && [regsub {_\d+$} $master ""] eq [regsub {_\d+$} $listed ""]} {
                lappend notes "$group: [$inst getName] is sized to $master"
            } else {
                lappend problems "$group: [$inst getName] is $master, not $listed"
                set complete 0
                continue
            }
        }
        if {$flop} {
            lappend flops $inst
            continue
        }
        if {![$inst isDoNotTouch]} {
            lappend problems "$group: [$inst getName] has no dont_touch"
            set held 0
        }
        if {$kind eq "tie"} {
            incr ties
            set output [$inst getFirstOutput]
            set fanout [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? 0 : [llength [loads [$output getNet]]]}]
            set tie_fanout [expr {max($tie_fanout, $fanout)}]
            if {$fanout > $::env(DISTRIBUTION_FANOUT)} {
                lappend problems "$group: [$inst getName] drives $fanout pins (limit $::env(DISTRIBUTION_FANOUT))"
            }
            continue
        }
        # Diodes stay open.
        if {![llength [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match ${group}_tie_* [[$driver getInst] getName]]} {
                lappend problems "$group: [$inst getName]/[[$iterm getMTerm] getName] is not tied in its group"
            }
        }
    }
    foreach kind $kinds {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found < [dict get $count_of $kind]} {
            lappend problems "$group: $found of [dict get $count_of $kind] $kind"
            set complete 0
        }
    }
    dict set centers $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set row [list $group [format %.1f [um [expr {($x0 + $x1) / 2.0}]]] [format %.1f [um [expr {($y0 + $y1) / 2.0}]]] \
        [format %.0fx%.0f [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]]
    foreach kind $kinds {
        lappend row [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    }
    lappend row $ties $tie_fanout [expr {$complete ? "yes" : "no"}] [expr {$held ? "yes" : "no"}]
    puts [format $row_format {*}$row]
}
puts ""
puts "groups: [dict size $groups] found, [llength $expected] expected from the settings"
foreach group $expected {
    if {![dict exists $groups $group]} {
        fail "group $group is missing"
    }
}
foreach group [lsort -dictionary [dict keys $groups]] {
    if {$group ni $expected} {
        fail "group $group is not expected from the settings"
    }
}
foreach problem $problems {
    fail $problem
}
foreach note $notes {
    puts "INFO $note"
}
puts ""

# NETS OF THE CORE DOMAIN
# Core flops are scan flops clocked from the core clock port, spares left
# out; their most common reset root is the core reset. A scan flop is known
# by its SCD, because the scan clock gates have an SCE as well.
set clock_port $::env(SPARE_CLOCK_PORT)
set enable_port scan_en
set source_of_net [dict create]
proc clock_source {net} {
    global source_of_net
    if {![dict exists $source_of_net $net]} {
        dict set source_of_net $net [trace_back $net]
    }
    return [dict get $source_of_net $net]
}

set core_flops {}
set reset_roots [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [lindex [clock_source $clock] 0] ne $clock_port} continue
    lappend core_flops $inst
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set root [root_net [$reset getNet]]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr reset_roots [$root getName]
}
if {![llength $core_flops]} {
    error "spare report: no scan flop on $clock_port"
}
set core_reset [expr {[dict size $reset_roots] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_roots] 0] : ""}]
puts "core domain: [llength $core_flops] flops on $clock_port, reset root [expr {$core_reset eq "" ? "none" : $core_reset}],\
    scan enable $enable_port"
puts ""

# SPARE FLIP-FLOPS
# Each spare flop's clock leaf must trace back to the core clock port with
# no clock gate, its reset and scan enable hang on the core trees within
# the fanout limit, and it sits in a core chain, never between the two
# stages of a synchronizer.

# The nearest element on one side of a position that is no spare flop,
# or empty at the chain's end.
proc neighbour {elements index step} {
    for {set index [expr {$index + $step}]} {$index >= 0 && $index < [llength $elements]} {incr index $step} {
        set element [lindex $elements $index]
        if {[lindex $element 0] ne "flop" || ![string match spare_* [lindex $element 1]]} {
            return $element
        }
    }
    return {}
}

proc feeds_only {first second} {
    set q [$first findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    set pins [lmap iterm [reached_pins [$q getNet]] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}
    }]
    return [expr {[llength $pins] == 1 && [[lindex $pins 0] getInst] eq $second
        && [[[lindex $pins 0] getMTerm] getName] eq "D"}]
}

# Driver of an element's scan output as trace_back names it.
proc scan_output {element chain} {
    lassign $element kind name inner
    switch -- $kind {
        flop {return "$name/Q"}
        partition {return "$name/scan_out\[$inner\]"}
        default {return "scan_in\[$chain\]"}
    }
}

set flop_format "%-24s %-34s %-6s[string repeat { %7s} [llength $::env(CORNERS)]] %-26s %-26s %5s %8s %-5s"
puts [format $flop_format flop clock_leaf source {*}[lmap corner $::env(CORNERS) {expr {"${corner}_ns"}}] \
    "reset (fanout)" "scan enable (fanout)" chain position D]
set problems {}
set arrivals [dict create]
foreach name [lsort -dictionary [lmap inst $flops {$inst getName}]] {
    set inst [$block findInst $name]

    set clock [[$inst findITerm CLK] getNet]
    set leaf [expr {$clock eq "NULL" || [$clock getFirstOutput] eq "NULL" ? "-" : [[[$clock getFirstOutput] getInst] getName]}]
    lassign [expr {$clock eq "NULL" ? {"" 0 0} : [clock_source $clock]}] source gates inversions
    if {$source ne $clock_port || $inversions % 2} {
        set state "other"
        lappend problems "$name: clock from [expr {$source eq "" ? "nothing" : $source}] ($inversions inversions), not $clock_port"
    } elseif {$gates} {
        set state "gated"
        lappend problems "$name: clock through $gates clock gates"
    } else {
        set state "core"
    }
    set times {}
    foreach corner $::env(CORNERS) {
        set at [arrival [get_pins $name/CLK] $corner]
        if {$at eq ""} {
            lappend problems "$name: no clock arrival at the $corner corner"
            lappend times -
        } else {
            lappend times [format %.3f $at]
            dict lappend arrivals $corner $at
        }
    }

    set trees {}
    foreach {pin root} [list RESET_B $core_reset SCE $enable_port] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            lappend problems "$name: $pin is not driven"
            lappend trees -
            continue
        }
        set fanout [llength [loads $net]]
        lappend trees "[[[$net getFirstOutput] getInst] getName] ($fanout)"
        if {$fanout > $::env(DISTRIBUTION_FANOUT)} {
            lappend problems "$name: $pin net [$net getName] drives $fanout pins (limit $::env(DISTRIBUTION_FANOUT))"
        }
        set found [root_net $net]
        if {$pin eq "SCE"} {
            lassign [trace_back $net] enable_source enable_gates enable_inversions
            set on_tree [expr {$enable_source eq $root && $enable_inversions % 2 == 0}]
        } else {
            set on_tree [expr {$root ne "" && [$found getName] eq $root}]
        }
        if {!$on_tree} {
            lappend problems "$name: $pin comes from [$found getName], not the core tree from $root"
        }
    }

    set data [[$inst findITerm D] getNet]
    set tie [expr {$data eq "NULL" || [$data getFirstOutput] eq "NULL" ? "" : [[$data getFirstOutput] getInst]}]
    if {$tie ne "" && [[$tie getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
        set tied low
    } else {
        set tied no
        lappend problems "$name: D is not tied low by a $::env(SPARE_TIE_CELL)"
    }

    set chain -
    set position -
    if {![dict exists $chain_place $name]} {
        lappend problems "$name: in no chain of $::env(CHAINS_FILE)"
    } else {
        lassign [dict get $chain_place $name] chain position
        set clock_of_chain [dict get $chain_clock $chain]
        if {$clock_of_chain ne $clock_port} {
            lappend problems "$name: in chain $chain on $clock_of_chain, not on $clock_port"
        }
        set elements [dict get $chain_elements $chain]
        set index [expr {$position - 1}]
        set before [neighbour $elements $index -1]
        set after [neighbour $elements $index 1]
        if {[lindex $before 0] eq "flop" && [lindex $after 0] eq "flop"} {
            set first [$block findInst [lindex $before 1]]
            set second [$block findInst [lindex $after 1]]
            if {$first ne "NULL" && $second ne "NULL" && [feeds_only $first $second]} {
                lappend problems "$name: between the synchronizer stages [plain [lindex $before 1]] and [plain [lindex $after 1]]"
            }
        }
        set previous [expr {$index > 0 ? [lindex $elements [expr {$index - 1}]] : {}}]
        set wanted [plain [scan_output $previous $chain]]
        set scan_in [[$inst findITerm SCD] getNet]
        set linked [expr {$scan_in eq "NULL" ? "" : [plain [lindex [trace_back $scan_in] 0]]}]
        if {$linked ne $wanted} {
            lappend problems "$name: SCD comes from [expr {$linked eq "" ? "nothing" : $linked}], the chain list has $wanted"
        }
    }

    puts [format $flop_format $name $leaf $state {*}$times {*}$trees $chain $position $tied]
}
puts ""
foreach corner $::env(CORNERS) {
    if {[dict exists $arrivals $corner]} {
        set values [dict get $arrivals $corner]
        puts [format "%s corner: %d spare clock pins, arrivals %.3f to %.3f ns" $corner [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
set expected_flops 0
foreach {cell count} $::env(SPARE_GROUP) {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
        incr expected_flops [expr {$count * [llength $expected]}]
    }
}
puts "spare flops: [llength $flops] found, $expected_flops expected"
foreach name [lsort -dictionary [dict keys $chain_place spare_*]] {
    if {[$block findInst $name] eq "NULL"} {
        lappend problems "$name: in chain [lindex [dict get $chain_place $name] 0] of the chain list, but not in the layout"
    }
}
foreach problem $problems {
    fail $problem
}
puts ""

# REACH
# Manhattan distance from every core flop to the nearest group's centre.
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
set largest {}
set beyond {}
foreach inst $core_flops {
    lassign [center $inst] x y
    set nearest {}
    dict for {group point} $centers {
        lassign $point gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $group]
        }
    }
    if {$nearest eq {}} break
    if {$largest eq {} || [lindex $nearest 0] > [lindex $largest 0]} {
        set largest [list {*}$nearest $inst]
    }
    if {[lindex $nearest 0] > $reach} {
        lappend beyond [list {*}$nearest $inst]
    }
}
if {$largest eq {}} {
    fail "reach: no group to measure from"
} else {
    lassign $largest distance group inst
    puts [format "largest distance to a group: %.1f um, from %s to %s (reach %s um)" [um $distance] \
        [plain [$inst getName]] $group $::env(SPARE_REACH_UM)]
}

set used [dict create]
set listed {}
set unlisted {}
foreach item [lsort -real -decreasing -index 0 $beyond] {
    lassign $item distance group inst
    set name [plain [$inst getName]]
    set reason ""
    foreach exception $exceptions {
        lassign $exception pattern text
        if {[string match $pattern $name]} {
            set reason $text
            dict incr used $pattern
            break
        }
    }
    if {$reason eq ""} {
        lappend unlisted [list $name [um $distance] $group]
    } else {
        lappend listed [list $name [um $distance] $group $reason]
    }
}
if {[llength $listed]} {
    puts [format "%-60s %9s %-10s %s" "listed flop beyond the reach" distance group reason]
    foreach item $listed {
        puts [format "%-60s %9.1f %-10s %s" {*}$item]
    }
}
foreach item $unlisted {
    lassign $item name distance group
    fail [format "%s stands %.1f um from %s, beyond the reach, and is not listed" $name $distance $group]
}
puts "core flops: [llength $core_flops], beyond $::env(SPARE_REACH_UM) um: [llength $beyond] ([llength $listed] listed with a reason)"
foreach exception $exceptions {
    if {![dict exists $used [lindex $exception 0]]} {
        puts "INFO exception [lindex $exception 0] covers no flop beyond the reach"
    }
}
puts ""

if {$failures} {
    puts "FAIL spare report of $::env(LEVEL): $failures [expr {$failures == 1 ? "failure" : "failures"}]"
    exit 1
}
puts "PASS spare report of $::env(LEVEL): no failures"
