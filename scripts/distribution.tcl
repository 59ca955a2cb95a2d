source flow/load.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WIRES
if {[info exists ::env(SPEF_BASE)]} {
    read_corner_parasitics $::env(SPEF_BASE)
} else {
    estimate_parasitics -placement
}

# The scan enable is constant in both modes. It is timed here as an input
# of the core clock, so that its tree gets a delay like the reset's.
set enable [get_ports scan_en]
unset_case_analysis $enable
set_input_delay -clock [get_clocks $::env(CORE_CLOCK)] 0 $enable

# SINKS BY ROOT
# Every reset and scan enable pin is traced back through buffers and
# inverters to the first net that something else drives.
set sink_pins {RESET_B SCE}
set repeaters [dict create]
proc is_repeater {inst} {
    global repeaters
    set master [[$inst getMaster] getName]
    if {![dict exists $repeaters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $repeaters $master]
}

proc root_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }] 0]
        set net [$input getNet]
    }
}

set roots [dict create]
set root_of_net [dict create]
foreach inst [$block getInsts] {
    foreach pin_name $sink_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![dict exists $root_of_net [$net getName]]} {
            dict set root_of_net [$net getName] [root_of $net]
        }
        dict lappend roots [[dict get $root_of_net [$net getName]] getName] $iterm
    }
}

# TREES
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Arrivals and slacks that the timer left unset or infinite read as none.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

puts [format "%-44s %7s %8s %9s %6s %9s %10s %10s" root sinks buffers area_um2 levels delay_ns recovery_ns removal_ns]
dict for {root_name sinks} $roots {
    if {[llength $sinks] <= $::env(DISTRIBUTION_FANOUT)} continue
    set root [$block findNet $root_name]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
        set source_pin [pin_of $driver]
        set source_name [get_full_name $source_pin]
    } else {
        set source_pin [get_ports [[lindex [$root getBTerms] 0] getName]]
        set source_name [get_full_name $source_pin]
    }

    # Walk down the tree, level by level.
    set cells 0
    set area 0.0
    set levels 0
    set level_nets [list $root]
    while {[llength $level_nets]} {
        set next {}
        foreach net $level_nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![is_repeater $inst]} continue
                set master [$inst getMaster]
                incr cells
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            incr levels
        }
        set level_nets $next
    }

    set start [finite [get_property $source_pin arrival_max]]
    set delay ""
    set recovery ""
    set removal ""
    foreach iterm $sinks {
        set pin [pin_of $iterm]
        set end [finite [get_property $pin arrival_max]]
        if {$start ne "" && $end ne ""} {
            set value [expr {$end - $start}]
            if {$delay eq "" || $value > $delay} {
                set delay $value
            }
        }
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B"} {
            foreach {side name} {max recovery min removal} {
                set slack [finite [get_property $pin slack_$side]]
                if {$slack ne "" && ([set $name] eq "" || $slack < [set $name])} {
                    set $name $slack
                }
            }
        }
    }
    set shown [lmap value [list $delay $recovery $removal] {expr {$value eq "" ? "-" : [format %.3f $value]}}]
    puts [format "%-44s %7d %8d %9.1f %6d %9s %10s %10s" $source_name [llength $sinks] $cells $area $levels {*}$shown]
}
