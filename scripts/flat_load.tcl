# NETLISTS
# The top's netlist with the partition's routed netlist under each of its
# instances, linked from Liberty alone for timing.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(LEVEL)

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)"] {
    get_full_name $cell
}]]
if {[llength $partitions] == 0} {
    error "flat timing: no instance of $::env(PARTITION) in $::env(TOP_NETLIST)"
}

# PARASITICS
# Every copy of the partition takes the partition's extracted wires; the
# top's own nets take the top's file.
read_spef $::env(TOP_SPEF)
foreach name $partitions {
    read_spef -path $name $::env(PARTITION_SPEF)
}

# Nets without parasitics are timed with their pin loads alone, so their
# number goes into every report.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "flat timing: no count of unannotated drivers in: $text"
}

# CONSTRAINTS
# Behind the top's clock tree the clocks are propagated through the top and
# every partition. A placed top has no tree yet, so its clocks stay ideal
# and the partitions' trees are not counted either, save for the clocks
# that the caller names in clocks_without_top_tree.
set routed [expr {$::env(TOP_STAGE) eq "final"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$routed} {
    set propagated [all_clocks]
} elseif {[info exists clocks_without_top_tree]} {
    set propagated [get_clocks -quiet $clocks_without_top_tree]
} else {
    set propagated {}
}
if {[llength $propagated]} {
    set_propagated_clock $propagated
}

if {$routed} {
    set top_source "routed, parasitics $::env(TOP_SPEF)"
    set clock_source "propagated"
    set unannotated_note ""
} else {
    set top_source "placed, parasitics $::env(TOP_SPEF) (placement estimates)"
    set clock_source "ideal before the top's clock tree"
    if {[llength $propagated]} {
        append clock_source ", but for [lsort -dictionary [lmap clock $propagated { get_name $clock }]]"
    }
    set unannotated_note ", among them the constant nets that the estimates leave out"
}
set flat_header [list \
    "top        $::env(TOP_NETLIST), $top_source" \
    "partitions $partitions: $::env(PARTITION_NETLIST), parasitics $::env(PARTITION_SPEF)" \
    "clocks     $clock_source" \
    "unannotated drivers $unannotated$unannotated_note"]
