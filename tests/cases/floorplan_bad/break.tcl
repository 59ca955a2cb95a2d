foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAULTS
# Each fault below must make the floorplan check fail (expected.txt).
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]

# An SRAM moved into the middle of the die, across the chain band.
set middle [lindex $srams 3]
$middle setPlacementStatus PLACED
set height [[$block getDieArea] dy]
$middle setLocation [[$middle getBBox] xMin] [expr {($height - [[$middle getBBox] dy]) / 2}]

# An SRAM turned upright.
set turned [lindex $srams 0]
$turned setPlacementStatus PLACED
$turned setOrient R90

# The lane clock pin moved to the south edge.
place_pin -pin_name lane_clk -layer Metal4 -location {1100.16 0} -force_to_die_boundary

# A cell dropped next to an SRAM, inside its halo.
set cell [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isCore] ? $inst : [continue]}
}] 0]
$cell setPlacementStatus PLACED
set box [[lindex $srams 5] getBBox]
$cell setLocation [expr {[$box xMax] + 2 * $dbu}] [$box yMin]

# A scan flop whose scan input is taken from its own output, which breaks
# chain 0.
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set input_net [$scan_input getNet]
    if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} continue
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
    break
}

# A tenth of the standard cells taken out, which leaves the routed
# partition under its utilization band.
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} continue
    if {[incr count] % 10 == 0} {
        odb::dbInst_destroy $inst
    }
}

write_def $::env(DEF_OUT)
