# MACRO CLOCK
# The tree will clock every SRAM early by the plan's macro offset. Until it
# is built, the ideal clock takes the same offset at the SRAM clock pins, so
# that repair sees the read and input paths as they will be.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == input && is_clock"]
if {[llength $macro_clock_pins] == 0 && [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]} {
    error "macro clock: no SRAM clock pin found"
}
set_clock_latency -[expr {$::env(MACRO_CLOCK_OFFSET)}] $macro_clock_pins
puts "SRAM clock pins at -$::env(MACRO_CLOCK_OFFSET) ns: [llength $macro_clock_pins]"
