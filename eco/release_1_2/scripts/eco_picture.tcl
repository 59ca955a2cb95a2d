foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS OF THE ECO
set account [open $::env(ECO_CELLS)]
set added {}
foreach line [split [read $account] \n] {
    set line [split $line " "]
    if {[lindex $line 0] eq "added"} {
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
            error "eco picture: [lindex $line 1] is not in $::env(DEF_FILE)"
        }
        lappend added $inst
    }
}
close $account
if {![llength $added]} {
    error "eco picture: no added cell in $::env(ECO_CELLS)"
}

# The window holds the register unit's interrupt registers and every new
# cell near them.
lassign $::env(WINDOW_UM) x0 y0 x1 y1
set inside 0
foreach inst $added {
    lassign [$inst getLocation] x y
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu} {
        incr inside
    }
}
puts "eco picture: [llength $added] added cells, $inside in the window"

proc draw {} {
    global added
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach inst $added {
        gui::highlight_inst [$inst getName] 0
    }
    save_image -area $::env(WINDOW_UM) -width $::env(WIDTH) $::env(IMAGE)
}

gui::show draw false
