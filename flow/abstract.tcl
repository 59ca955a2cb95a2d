set corner $::env(CORNER)

# CONSTRAINTS
# The views are written from the constraints without their driving cells,
# which the timing model would otherwise count into every arc.
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set ::env(SDC_FILE) $view_sdc

source flow/load.tcl

# TIMING VIEW
# One corner per session: with several corners loaded the fast view takes
# the slow clock-to-output and hides hold at the top. A finished partition
# is timed with its extracted wires and its clock tree.
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEW_LIB)

# LEF VIEW
# The abstract writer gives an input pin's gate area only at the layer
# where the block's own wiring reaches the gate, often Metal5 for a pin on
# Metal3. The level above then leaves its own wire on the lower layers out
# of that gate's ratio, while sign-off, on the merged layout, counts it:
# two chain nets into partitions passed the top's antenna check and failed
# sign-off's at ratios of 848 and 855. Each input pin therefore also gets
# the gate area behind it at its own layer, summed from the LEF of the
# cells and macros that its net joins inside.

# {master pin} -> gate area in um2, the largest figure a pin gives for any
# layer.
proc lef_gate_areas {files} {
    set areas [dict create]
    foreach file $files {
        set lef [open $file]
        set macro ""
        set pin ""
        while {[gets $lef line] >= 0} {
            set words [regexp -inline -all {\S+} $line]
            set keyword [lindex $words 0]
            if {$keyword eq "MACRO"} {
                set macro [lindex $words 1]
                set pin ""
            } elseif {$keyword eq "PIN"} {
                set pin [lindex $words 1]
            } elseif {$keyword eq "END" && [llength $words] == 2 && [lindex $words 1] eq $pin} {
                set pin ""
            } elseif {$keyword eq "ANTENNAGATEAREA" && $macro ne "" && $pin ne ""} {
                set key [list $macro $pin]
                set area [lindex $words 1]
                if {![string is double -strict $area]} {
                    error "unparsed antenna figure in $file: $line"
                }
                if {![dict exists $areas $key] || [dict get $areas $key] < $area} {
                    dict set areas $key $area
                }
            }
        }
        close $lef
    }
    return $areas
}

# Input pin -> {gate_area layer} for every input pin whose net reaches a
# gate inside.
proc pin_gate_areas {areas} {
    set pins [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"
                || [$bterm getIoType] ne "INPUT"} continue
        set gate 0.0
        foreach iterm [$net getITerms] {
            set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            if {[dict exists $areas $key]} {
                set gate [expr {$gate + [dict get $areas $key]}]
            }
        }
        if {$gate > 0} {
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            dict set pins [$bterm getName] [list $gate $layer]
        }
    }
    return $pins
}

# Writes the figure into each such pin of the abstract after its USE line.
proc annotate_lef_gates {lef_file pins} {
    set source [open $lef_file]
    set lines [split [read $source] \n]
    close $source
    set output {}
    set pin ""
    set annotated 0
    foreach line $lines {
        lappend output $line
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "USE" && $pin ne "" && [dict exists $pins $pin]} {
            lassign [dict get $pins $pin] gate layer
            lappend output "    ANTENNAMODEL OXIDE1 ;"
            lappend output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
            incr annotated
            set pin ""
        }
    }
    if {$annotated != [dict size $pins]} {
        error "gate areas written to $annotated of [dict size $pins] input pins of $lef_file"
    }
    set target [open $lef_file w]
    puts -nonewline $target [join $output \n]
    close $target
    puts "antenna figures: gate area at the pin's own layer on $annotated input pins"
}

# SUPPLY PINS
# The writer covers each layer that the block uses with one obstruction,
# the supply straps on the top layer of the grid included, so that a
# chip's upper metal could not land on them. On the layer of the supply
# pins the obstruction is cut back to the parts at least one spacing away
# from the pins' shapes, which stay free as the VDD and VSS pins.

# Parts of a box {x1 y1 x2 y2} outside the holes, in slabs along x.
proc box_minus {box holes} {
    lassign $box bx1 by1 bx2 by2
    set xs [list $bx1 $bx2]
    set cuts {}
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        set x1 [expr {max($x1, $bx1)}]
        set x2 [expr {min($x2, $bx2)}]
        set y1 [expr {max($y1, $by1)}]
        set y2 [expr {min($y2, $by2)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        lappend cuts [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
    }
    set xs [lsort -integer -unique $xs]
    set parts {}
    set last_free ""
    set last_start 0
    for {set index 1} {$index <= [llength $xs]} {incr index} {
        set free ""
        if {$index < [llength $xs]} {
            set xa [lindex $xs $index-1]
            set xb [lindex $xs $index]
            set spans [lsort -integer -index 0 [lmap cut $cuts {
                lassign $cut x1 y1 x2 y2
                expr {$x1 <= $xa && $x2 >= $xb ? [list $y1 $y2] : [continue]}
            }]]
            set y $by1
            set free {}
            foreach span $spans {
                lassign $span y1 y2
                if {$y1 > $y} {
                    lappend free [list $y $y1]
                }
                set y [expr {max($y, $y2)}]
            }
            if {$y < $by2} {
                lappend free [list $y $by2]
            }
        }
        # Neighbouring slabs with the same free spans make one part.
        if {$index > 1 && ($index == [llength $xs] || $free ne $last_free)} {
            set end [lindex $xs $index-1]
            foreach span $last_free {
                lappend parts [list $last_start [lindex $span 0] $end [lindex $span 1]]
            }
        }
        if {$index == 1 || $free ne $last_free} {
            set last_start [lindex $xs $index-1]
            set last_free $free
        }
    }
    return $parts
}

proc open_supply_pins {lef_file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set source [open $lef_file]
    set lines [split [read $source] \n]
    close $source

    # Supply pin shapes by layer, in database units.
    set supply_shapes [dict create]
    set use ""
    set layer ""
    set in_obs 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {set use ""}
            USE {set use [lindex $words 1]}
            OBS {set in_obs 1}
            LAYER {set layer [lindex $words 1]}
            RECT {
                if {!$in_obs && $use in {POWER GROUND}} {
                    dict lappend supply_shapes $layer [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
                }
            }
        }
    }
    if {![dict size $supply_shapes]} {
        error "abstract: no supply pin shapes in $lef_file"
    }

    set output {}
    set layer ""
    set in_obs 0
    set opened 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "OBS"} {
            set in_obs 1
        } elseif {$keyword eq "END" && [llength $words] == 1} {
            set in_obs 0
        } elseif {$in_obs && $keyword eq "LAYER"} {
            set layer [lindex $words 1]
        }
        if {!$in_obs || $keyword ne "RECT" || ![dict exists $supply_shapes $layer]} {
            lappend output $line
            continue
        }
        set spacing [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
        set holes [lmap shape [dict get $supply_shapes $layer] {
            lassign $shape x1 y1 x2 y2
            list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]
        }]
        set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        foreach part [box_minus $box $holes] {
            lappend output [format "     RECT  %s ;" [join [lmap value $part {format %.3f [expr {$value / double($dbu)}]}]]]
        }
        incr opened
    }
    set target [open $lef_file w]
    puts -nonewline $target [join $output \n]
    close $target
    puts "supply pins: obstructions cut back from the pins on [join [dict keys $supply_shapes]], $opened boxes"
}

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    annotate_lef_gates $::env(VIEW_LEF) [pin_gate_areas [lef_gate_areas $::env(LEF_FILES)]]
    open_supply_pins $::env(VIEW_LEF)
}
