read_db $::env(DB_IN)
set block [ord::get_db_block]
set group $::env(GROUP)

# CELLS OF THE GROUP
set members [lmap inst [$block getInsts] {
    expr {[string match ${group}_* [$inst getName]] ? $inst : [continue]}
}]
if {![llength $members]} {
    error "drop_group: no cells of $group"
}

# The clock leaves and the tie nets are dont_touch, which forbids taking
# pins off them, so the copy drops that first.
foreach inst $members {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# A dropped flop's successor in the chain takes the flop's scan input, so
# that the chain stays whole without the group.
set flops 0
foreach inst $members {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    set link [$scan_in getNet]
    set output [[$inst findITerm Q] getNet]
    $scan_in disconnect
    [$inst findITerm Q] disconnect
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $link
    }
    odb::dbNet_destroy $output
    incr flops
}

set nets {}
foreach inst $members {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
write_db $::env(DB_OUT)

# CHAIN LIST WITHOUT THE GROUP
set source [open $::env(CHAINS)]
set target [open $::env(CHAINS_OUT) w]
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        chain {
            set position 0
        }
        flop - partition {
            if {[string match ${group}_* [lindex $fields 3]]} continue
            set fields [lreplace $fields 2 2 [incr position]]
        }
    }
    puts $target [join $fields \t]
}
close $source
close $target
puts "dropped $group: [llength $members] cells, $flops of them flops taken out of their chain"
