source flow/load.tcl
source flow/figures.tcl
source flow/parasitics.tcl
set_dont_use $::env(PLACE_DONT_USE)
set reports $::env(REPORT_DIR)
set final $::env(FINAL_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corner_parasitics $::env(SPEF_BASE)
close [open $reports/functional_eco_timing.txt w]
report_figures functional_eco_before $reports/functional_eco_timing.txt

# Names in the database escape the brackets of bus bits.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    return [[ord::get_db_block] findInst [db_name $name]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(sg13g2_(s?df|dl|s?lgcp)|RM_)} [$master getName]]}]
}

proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc new_inst {master name} {
    global db block
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "functional eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell [db_name $name]]
    if {$inst eq "NULL"} {
        error "functional eco: cannot create $name"
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

# Clock gates, tree buffers and their nets are held against repair; the
# hold is lifted for each change and set again after it.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: [$inst getName] has no pin $pin"
    }
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set net [[$inst findITerm X] getNet]
                if {$net ne "NULL"} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# START
# Every cell and net of release 1.1 as it stands, to count what the ECO
# adds, removes and touches.
proc net_state {net} {
    set state {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    return [lsort $state]
}

remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_state $net]
}
set added {}
global_route -start_incremental

# CONES
# The table lists the changed registers, the gates of their fan-in cones
# in the patched netlist, the sources that the cones read and the pins
# that they drive. Registers that release 1.1 lacks are created as scan
# flip-flops.
set table [open $::env(ECO_CONES)]
set rows [split [string trimright [read $table] \n] \n]
close $table

set sources [dict create]
set new_registers {}
foreach row $rows {
    set fields [split $row \t]
    switch [lindex $fields 0] {
        register {
            lassign $fields kind name master
            if {[find_inst $name] ne "NULL"} continue
            regsub {^sg13g2_} $master sg13g2_s scan_master
            lappend new_registers [new_inst $scan_master $name]
        }
        source {
            lassign $fields kind net_name source_kind source_name source_pin
            dict set sources $net_name [list $source_kind $source_name $source_pin]
        }
    }
}
puts "functional eco: [llength $new_registers] new flip-flops"

# A source net is the output of a register or macro of the database, or a
# port. A new register's output net is made here.
proc source_net {name} {
    global sources block
    lassign [dict get $sources $name] kind source_name source_pin
    if {$kind eq "net"} {
        return [$block findNet $source_name]
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm [db_name $source_name]]
        if {$bterm eq "NULL"} {
            error "functional eco: no port $source_name"
        }
        return [$bterm getNet]
    }
    set inst [find_inst $source_name]
    if {$inst eq "NULL"} {
        error "functional eco: no register $source_name"
    }
    set net [pin_net $inst $source_pin]
    if {$net eq "NULL"} {
        set net [new_net $name]
        connect $inst $source_pin $net
    }
    return $net
}

# GATES THAT THE DATABASE HOLDS
# A cone gate whose inputs are all nets of the database, and which a gate
# of the database of the same kind already forms from the same nets, is
# not copied: its output is that gate's (the core reset's scan bypass,
# for one, which would otherwise draw the reset and scan mode ports
# across the die).
set cells [dict create]
set cell_pins [dict create]
foreach row $rows {
    set fields [split $row \t]
    switch [lindex $fields 0] {
        cell {
            dict set cells [lindex $fields 1] [lindex $fields 2]
        }
        pin {
            dict lappend cell_pins [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
        }
    }
}

proc is_output {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc kind {master} {
    regsub {_[0-9]+$} $master "" kind
    return $kind
}

# Buffers count as wire: the gate of the database may read a buffered
# copy of an input.
proc existing_gate {master inputs} {
    foreach iterm [lsort -unique [concat {*}[lmap net [tree_nets [tree_root [lindex $inputs 1]]] {$net getITerms}]]] {
        set inst [$iterm getInst]
        if {[kind [[$inst getMaster] getName]] ne [kind $master]} continue
        set same 1
        foreach {pin net} $inputs {
            set found [pin_net $inst $pin]
            if {$found eq "NULL" || [tree_root $found] ne [tree_root $net]} {
                set same 0
            }
        }
        if {$same} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getNet]
                }
            }
        }
    }
    return NULL
}

set reused [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {name master} $cells {
        if {[dict exists $reused $name]} continue
        set inputs {}
        set output ""
        foreach {pin net_name} [dict get $cell_pins $name] {
            if {[is_output $master $pin]} {
                set output $net_name
            } elseif {[dict exists $sources $net_name]} {
                lappend inputs $pin [source_net $net_name]
            } else {
                set inputs NULL
                break
            }
        }
        if {$inputs eq "NULL" || ![llength $inputs]} continue
        set net [existing_gate $master $inputs]
        if {$net eq "NULL" || $net eq ""} continue
        dict set reused $name $net
        dict set sources $output [list net [$net getName] ""]
        set changed 1
        puts "functional eco: $name not copied; the database's [[[$net getFirstOutput] getInst] getName] forms [$net getName]"
    }
}

dict for {name master} $cells {
    if {![dict exists $reused $name]} {
        new_inst $master $name
    }
}
set cone_cells [llength $added]

set old_nets {}
foreach row $rows {
    set fields [split $row \t]
    switch [lindex $fields 0] {
        pin {
            lassign $fields kind inst_name pin net_name
            if {[dict exists $reused $inst_name]} continue
            set net [expr {[dict exists $sources $net_name] ? [source_net $net_name] : [new_net $net_name]}]
            connect [find_inst $inst_name] $pin $net
        }
        endpoint {
            lassign $fields kind inst_name pin net_name
            set inst [find_inst $inst_name]
            set old [pin_net $inst $pin]
            if {$old ne "NULL"} {
                lappend old_nets $old
            }
            set net [expr {[dict exists $sources $net_name] ? [source_net $net_name] : [new_net $net_name]}]
            connect $inst $pin $net
        }
    }
}
puts "functional eco: [expr {[llength $added] - [llength $new_registers]}] cone gates, [dict size $reused] found in the database,\
    [llength $old_nets] endpoints moved"

# SWEEP
# Gates of the old cones that now drive nothing are removed, back to the
# first gate that something else still reads.
set removed {}
set destroyed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[lsearch -exact $destroyed $net] >= 0 || [sinks $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_register $master] || [lsearch -exact $added $inst] >= 0} continue
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [sinks [$iterm getNet]] > 0} {
                incr outputs
            }
        }
        if {$outputs} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend destroyed $net
        odb::dbNet_destroy $net
    }
}
puts "functional eco: [llength $removed] gates of the old cones removed"

# READ PATH
# On a read of IRQ_STATUS or IRQ_ENABLE the old read data of bits [15:12]
# is 0, so the new bits are ORed into the D inputs of core_rdata[15:12]
# behind an offset decode of their own: an access (handshake state 1), a
# read, the global page, and word 2 or 3 (address bits [5:3] of 001).
# Copying the cone instead would bring the read multiplexer of these bits.
proc q {name} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "functional eco: no register $name"
    }
    set net [pin_net $inst Q]
    if {$net eq "NULL"} {
        set net [new_net [lindex [split $name \$] 0]]
        connect $inst Q $net
    }
    return $net
}

proc gate {master name inputs} {
    set inst [new_inst $master $name]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [new_net ${name}_out]
    $output connect $net
    return $net
}

set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [q "u_apb_port.request_addr\[$bit\]\$_DFFE_PP_"]
}
set upper [gate sg13g2_nor4_1 eco_read_upper [list A [dict get $address 11] B [dict get $address 10] \
    C [dict get $address 9] D [dict get $address 8]]]
set middle [gate sg13g2_nor4_1 eco_read_middle [list A [dict get $address 7] B [dict get $address 6] \
    C [dict get $address 5] D [dict get $address 4]]]
set lower [gate sg13g2_nor2_1 eco_read_lower [list A [q "u_regs.handshake_state\[1\]\$_DFFE_PP0P_"] \
    B [q "u_apb_port.request_write\$_DFFE_PP_"]]]
set read_irq [gate sg13g2_and4_1 eco_read_irq [list A $upper B $middle C $lower \
    D [q "u_regs.handshake_state\[0\]\$_DFFE_PP0P_"]]]
set read_word [gate sg13g2_nand2_1 eco_read_word [list A $read_irq B [dict get $address 3]]]
set read_status [gate sg13g2_nor2_1 eco_read_status [list A $read_word B [dict get $address 2]]]
set read_enable [gate sg13g2_nor2b_1 eco_read_enable [list A $read_word B_N [dict get $address 2]]]
foreach bit {12 13 14 15} {
    set register [find_inst "u_regs.core_rdata\[$bit\]\$_DFFE_PP_"]
    set new_bits [gate sg13g2_a22oi_1 eco_read_bits_$bit [list A1 $read_status A2 [q "u_regs.irq_status\[$bit\]\$_DFF_PP0_"] \
        B1 $read_enable B2 [q "u_regs.irq_enable\[$bit\]\$_DFFE_PP0P_"]]]
    set data [gate sg13g2_nand2b_1 eco_read_data_$bit [list A_N [pin_net $register D] B $new_bits]]
    connect $register D $data
}
puts "functional eco: [expr {[llength $added] - $cone_cells}] gates in the read path"

# START PLACES
# A new cell starts at the mean place of the placed cells that it
# connects to; cells that see only new cells take their neighbours' mean
# in a second pass.
proc start_place {inst} {
    global added
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[lsearch -exact $added $other_inst] >= 0 && [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        if {[$inst getPlacementStatus] eq "NONE"} {
            start_place $inst
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "functional eco: no start place for [$inst getName]"
    }
}

# CLOCK
# The new flip-flops go onto the leaves that clock IRQ_STATUS's present
# bits, each onto the nearest leaf below the Liberty fanout limit. A leaf
# behind a clock gate would clock the bit only when its gate opens, so
# the path from each leaf to the clock port is searched for one.
proc gated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "functional eco: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} {
            return 1
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return 1
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set fanout_limit $::env(DISTRIBUTION_FANOUT)
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.irq_status\\\[([0-9]+)\\\]} [$inst getName] -> bit] || $bit > 11} continue
    set leaf [pin_net $inst CLK]
    if {[lsearch -exact $leaves $leaf] < 0} {
        if {[gated $leaf]} {
            error "functional eco: leaf [$leaf getName] of [$inst getName] is gated"
        }
        lappend leaves $leaf
    }
}

proc distance {inst net} {
    lassign [$inst getLocation] x y
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    return [expr {abs($x - $net_x) + abs($y - $net_y)}]
}

foreach inst $new_registers {
    set best NULL
    foreach leaf $leaves {
        if {[sinks $leaf] >= $fanout_limit} continue
        if {$best eq "NULL" || [distance $inst $leaf] < [distance $inst $best]} {
            set best $leaf
        }
    }
    if {$best eq "NULL"} {
        error "functional eco: no leaf of IRQ_STATUS has room for [$inst getName]"
    }
    connect $inst CLK $best
    puts "functional eco: [$inst getName] on [$best getName] ([sinks $best] sinks)"
}

# RESET AND SCAN ENABLE
# Both trees are built at the fanout limit, and the leaves of the present
# bits are full. The pin of each kind of the new flip-flops goes to a new
# buffer beside them, driven from the nearest net of the same tree that
# has room, so that no wire is drawn across the region.
proc split_leaf {pin cell name} {
    global new_registers fanout_limit
    set x 0
    set y 0
    foreach inst $new_registers {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / [llength $new_registers]}]
        set y [expr {$y + $inst_y / [llength $new_registers]}]
    }
    set present [find_inst "u_regs.irq_status\[0\]\$_DFF_PP0_"]
    set parent NULL
    foreach net [tree_nets [tree_root [pin_net $present $pin]]] {
        if {[sinks $net] >= $fanout_limit} continue
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set reach [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$parent eq "NULL" || $reach < $best_reach} {
                set parent $net
                set best_reach $reach
            }
        }
    }
    if {$parent eq "NULL"} {
        error "functional eco: the $pin tree has no net with room"
    }
    set buffer [new_inst $cell $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    connect $buffer A $parent
    set net [new_net ${name}_net]
    connect $buffer X $net
    $net setSigType [[pin_net $present $pin] getSigType]
    foreach inst $new_registers {
        connect $inst $pin $net
    }
    puts [format "functional eco: %s of the new flip-flops on %s, driven from %s (%d sinks), %.1f um away" $pin $name \
        [$parent getName] [sinks $parent] [expr {$best_reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

split_leaf RESET_B $::env(ECO_DISTRIBUTION_CELL) eco_distribution_reset
split_leaf SCE $::env(ECO_DISTRIBUTION_CELL) eco_distribution_scan_enable

# SCAN CHAIN
# The new flip-flops go as one run in front of an interrupt register of
# the chain that holds them, whose scan input comes from another such
# register, never from a synchronizer. They are ordered by distance from
# the run's start.
proc scan_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_register [$inst getMaster]]} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return NULL
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set center_x 0
set center_y 0
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set center_x [expr {$center_x + $x / [llength $new_registers]}]
    set center_y [expr {$center_y + $y / [llength $new_registers]}]
}
set target NULL
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.irq_(status|enable)\\\[} [$inst getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
    set source [scan_source [pin_net $inst SCD]]
    if {$source eq "NULL" || ![regexp {^u_regs\.irq_(status|enable)\\\[} [$source getName]]} continue
    if {[string match *sync* [$inst getName]] || [string match *sync* [$source getName]]} continue
    lassign [$inst getLocation] x y
    set reach [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$target eq "NULL" || $reach < $target_reach} {
        set target $inst
        set target_source $source
        set target_reach $reach
    }
}
if {$target eq "NULL"} {
    error "functional eco: no link between two interrupt registers in the scan chains"
}

set order {}
set left $new_registers
set last $target_source
while {[llength $left]} {
    set next [lindex $left 0]
    foreach inst $left {
        lassign [$inst getLocation] x y
        lassign [$last getLocation] last_x last_y
        lassign [$next getLocation] next_x next_y
        if {abs($x - $last_x) + abs($y - $last_y) < abs($next_x - $last_x) + abs($next_y - $last_y)} {
            set next $inst
        }
    }
    lappend order $next
    set left [lsearch -all -inline -exact -not $left $next]
    set last $next
}
set link [pin_net $target SCD]
foreach inst $order {
    connect $inst SCD $link
    set link [pin_net $inst Q]
}
connect $target SCD $link
set stitch [open $reports/functional_eco_stitch.txt w]
puts $stitch "link [$target_source getName] -> [$target getName]"
foreach inst $order {
    puts $stitch "new [$inst getName]"
}
close $stitch
puts "functional eco: [llength $order] flip-flops stitched between [$target_source getName] and [$target getName]"

# The chain list of release 1.1 with the new run put in behind its start,
# for the trace of the finished database to be compared with.
set channel [open $::env(CHAINS_IN)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set planned [open $final/dei_top_chains.tsv w]
set chain ""
set shift 0
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] in {flop partition} && [lindex $fields 1] eq $chain} {
        lset fields 2 [expr {[lindex $fields 2] + $shift}]
    }
    puts $planned [join $fields \t]
    if {[lindex $fields 0] eq "flop" && [lindex $fields 3] eq [$target_source getName]} {
        set chain [lindex $fields 1]
        set position [lindex $fields 2]
        foreach inst $order {
            puts $planned [join [list flop $chain [incr position] [$inst getName]] \t]
        }
        set shift [llength $order]
    }
}
close $planned
if {$chain eq ""} {
    error "functional eco: [$target_source getName] is on no chain of $::env(CHAINS_IN)"
}

# PLACEMENT
# Only the new cells move: every cell of the start is locked around the
# detailed placer and given back its status after it.
proc place_new_cells {} {
    global block start_insts
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $start_insts [$inst getName]] 2]
        }
    }
}

global_connect
place_new_cells
check_placement -verbose

# HOLD AND ELECTRICAL REPAIR
# Repair may touch only the new cells and the nets that the ECO made or
# changed; every other cell and net of the start is held.
proc touched {net} {
    global before
    set name [$net getName]
    return [expr {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]}]
}

set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [touched $net]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
repair_design
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
global_connect
place_new_cells
check_placement -verbose

# Every net that the ECO made or changed keeps to the fanout limit.
set over {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ![touched $net]} continue
    if {[sinks $net] > $fanout_limit} {
        lappend over "[$net getName] ([sinks $net])"
    }
}
if {[llength $over]} {
    error "functional eco: nets over the fanout limit of $fanout_limit: [join $over {, }]"
}

# INCREMENTAL ROUTING
# A net whose pins changed cell, size or place loses its wires and is
# routed again; new nets have none yet.
set touched_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![touched $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched_nets
}
global_route -end_incremental

set round 0
while {1} {
    detailed_route -output_drc $reports/functional_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
    detailed_route -check_only -output_drc $reports/functional_eco_drc_check.rpt
    set channel [open $reports/functional_eco_drc_check.rpt]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^\s*violation type} $text]
    set antennas [check_antennas -report_file $reports/functional_eco_antennas.txt]
    puts "functional eco round $round: $markers markers, $antennas nets over the antenna rules"
    if {($markers == 0 && $antennas == 0) || $round == $::env(DRT_ROUNDS)} break
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    place_new_cells

    # The nets at the markers lose their wires and are routed afresh.
    global_route -start_incremental
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    incr round
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/functional_eco_final_drc.rpt
set channel [open $reports/functional_eco_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/functional_eco_final_antennas.txt]

# ACCOUNT
set now [dict create]
foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set counts [dict create added 0 removed 0 resized 0 moved 0]
set account [open $reports/functional_eco_cells.txt w]
dict for {name state} $now {
    if {[string match FILLER_* $name]} continue
    if {![dict exists $start_insts $name]} {
        dict incr counts added
        puts $account "added $name [lindex $state 0] [lindex $state 1]"
        continue
    }
    lassign [dict get $start_insts $name] master location
    if {$master ne [lindex $state 0]} {
        dict incr counts resized
        puts $account "resized $name $master [lindex $state 0]"
    }
    if {$location ne [lindex $state 1]} {
        dict incr counts moved
        puts $account "moved $name $location [lindex $state 1]"
    }
}
dict for {name state} $start_insts {
    if {[string match FILLER_* $name]} continue
    if {![dict exists $now $name]} {
        dict incr counts removed
        puts $account "removed $name [lindex $state 0]"
    }
}
close $account
puts "figures: functional_eco added [dict get $counts added] removed [dict get $counts removed]\
    resized [dict get $counts resized] moved [dict get $counts moved] nets_rerouted $touched_nets drc $markers antennas $antennas"

# DATABASE, DEF AND NETLIST
# All are written ahead of extraction, which drops the router's patches.
write_db $::env(DB_OUT)
write_db $final/dei_top.odb
write_def $final/dei_top.def
write_verilog $final/dei_top.v

# PARASITICS AND REPORTS
write_corner_parasitics $final/dei_top $::env(VIEW_CORNERS)
read_corner_parasitics $final/dei_top
set timing $reports/functional_eco_timing.txt
report_figures functional_eco $timing
set new_cells [get_cells -quiet [lmap inst [$block getInsts] {
    expr {[dict exists $start_insts [$inst getName]] || [string match FILLER_* [$inst getName]] ? [continue] : [$inst getName]}
}]]
foreach corner $::env(CORNERS) {
    report_checks -through [get_pins -of_objects $new_cells] -path_delay max -corner $corner -digits 3 >> $timing
    report_checks -through [get_pins -of_objects $new_cells] -path_delay min -corner $corner -digits 3 >> $timing
}
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/functional_eco_electrical.txt
