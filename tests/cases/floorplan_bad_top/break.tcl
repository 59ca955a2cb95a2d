foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAULTS
# Each fault below must make the floorplan check fail (expected.txt).
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(PARTITION) ? $inst : [continue]}}]]

# The last partition moved 30 um east, which widens its channel to 70 um.
set last [lindex $partitions end]
$last setPlacementStatus PLACED
lassign [$last getLocation] x y
$last setLocation [expr {$x + 30 * $dbu}] $y

# The die stretched to twice its length, a strip of about 10:1.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 2 * [$die dx]}] [$die yMax]]

write_def $::env(DEF_OUT)
