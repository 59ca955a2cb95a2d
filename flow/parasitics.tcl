# Extracts the routed wires once and writes a file for each corner, named
# BASE_CORNER.spef, then reads those of the corners loaded. The kit's rules
# hold one model; sign-off times the slow corner with 12% more wire
# capacitance and the fast one with 12% less, so each corner's file takes
# that factor in its capacitance unit.
proc write_corner_parasitics {base corners} {
    if {[info exists ::env(CUT_RESISTANCE)] && $::env(CUT_RESISTANCE) eq "lef"} {
        restore_cut_resistance
    }
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $base.spef
    foreach corner $corners {
        set scale [dict get $::env(RC_SCALE) $corner]
        set source [open $base.spef]
        set target [open ${base}_$corner.spef w]
        set found 0
        while {[gets $source line] >= 0} {
            if {!$found && [string match {\*C_UNIT *} $line]} {
                if {![regexp {^\*C_UNIT 1 PF$} $line]} {
                    error "parasitics: unexpected unit line '$line' in $base.spef"
                }
                set line "*C_UNIT $scale PF"
                set found 1
            }
            puts $target $line
        }
        close $source
        close $target
        if {!$found} {
            error "parasitics: no capacitance unit in $base.spef"
        }
    }
    file delete $base.spef
}

# CUT RESISTANCE
# The platform's RC script gives every via 2 ohm for the placement
# estimates, and extraction takes that as the cut's resistance, where the
# kit's LEF gives 20 ohm (4 for TopVia1). Sign-off extracts with the
# LEF's values, and on a long Metal5 net at the top it found four times
# the resistance of the flow's file, 0.68 ns on one path. Each cut layer
# takes its resistance from the LEF again before extraction.
proc restore_cut_resistance {} {
    set tech [ord::get_db_tech]
    set restored 0
    foreach file [split $::env(LEF_FILES)] {
        set lef [open $file]
        set layer ""
        set cut 0
        while {[gets $lef line] >= 0} {
            set words [regexp -inline -all {\S+} $line]
            switch -- [lindex $words 0] {
                LAYER {
                    set layer [lindex $words 1]
                    set cut 0
                }
                TYPE {
                    set cut [expr {[lindex $words 1] eq "CUT"}]
                }
                RESISTANCE {
                    if {$cut && $layer ne ""} {
                        set ohms [lindex $words 1]
                        if {![string is double -strict $ohms]} {
                            error "parasitics: unparsed resistance in $file: $line"
                        }
                        [$tech findLayer $layer] setResistance $ohms
                        incr restored
                    }
                }
                END {
                    if {[lindex $words 1] eq $layer} {
                        set layer ""
                        set cut 0
                    }
                }
            }
        }
        close $lef
    }
    if {$restored == 0} {
        error "parasitics: no cut resistance found in $::env(LEF_FILES)"
    }
    puts "parasitics: resistance of $restored cut layers taken from the LEF"
}

proc read_corner_parasitics {base} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${base}_$corner.spef
    }
}
