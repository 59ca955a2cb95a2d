read_db $::env(DB_IN)
set block [ord::get_db_block]

# Three flops that follow each other in one chain, from its chain list
set names {}
set channel [open $::env(CHAINS)]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] kind chain position name
    if {$kind eq "flop" && $chain == $::env(CHAIN) && $position >= $::env(POSITION) && $position < $::env(POSITION) + 3} {
        lappend names $name
    }
}
close $channel
if {[llength $names] != 3} {
    error "break: chain $::env(CHAIN) has no three flops from position $::env(POSITION)"
}
set flops [lmap name $names {$block findInst $name}]
if {"NULL" in $flops} {
    error "break: a flop of [join $names {, }] is not in $::env(DB_IN)"
}
lassign $flops first second third

proc reconnect {inst net} {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
}

# A fork takes the third flop's scan input from the first flop, so that the
# first feeds two scan inputs and the second none. A loop takes the first
# flop's scan input from the third.
switch $::env(FAULT) {
    fork {reconnect $third [[$first findITerm Q] getNet]}
    loop {reconnect $first [[$third findITerm Q] getNet]}
    default {error "break: no fault $::env(FAULT)"}
}
write_db $::env(DB_OUT)
puts "break: $::env(FAULT) at [join $names {, }]"
