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

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    annotate_lef_gates $::env(VIEW_LEF) [pin_gate_areas [lef_gate_areas $::env(LEF_FILES)]]
}
