# Extracts the routed wires once and writes a file for each corner, named
# BASE_CORNER.spef, then reads those of the corners loaded. The kit's rules
# hold one model; sign-off times the slow corner with 12% more wire
# capacitance and the fast one with 12% less, so each corner's file takes
# that factor in its capacitance unit.
proc write_corner_parasitics {base corners} {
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

proc read_corner_parasitics {base} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${base}_$corner.spef
    }
}
