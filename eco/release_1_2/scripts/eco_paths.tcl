source flow/load.tcl
source flow/parasitics.tcl
read_corner_parasitics $::env(SPEF_BASE)

# NEW CELLS
# The ECO's cell account lists what it added; the paths through those
# cells are reported at every corner of the mode.
set account [open $::env(ECO_CELLS)]
set names {}
foreach line [split [read $account] \n] {
    set line [split $line " "]
    if {[lindex $line 0] eq "added"} {
        lappend names [lindex $line 1]
    }
}
close $account
if {![llength $names]} {
    error "eco paths: no added cell in $::env(ECO_CELLS)"
}
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
    error "eco paths: [llength $names] added cells listed, [llength $cells] found"
}
set pins [get_pins -of_objects $cells]

foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "eco paths: no $delay path through the new cells at $corner"
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts [format "eco paths %s %s %s: %d endpoints, worst slack %.3f ns, from %s to %s" $::env(MODE) $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] [llength $paths] [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
