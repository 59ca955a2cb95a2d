source flow/load.tcl
suppress_message ODB 1

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flip-flop takes the scan twin of its own size (sg13g2_dfrbpq_1
# becomes sg13g2_sdfrbpq_1). The scan enable goes to SCE, and SCD holds the
# flop's own output until the chains are stitched by placement, so that no
# scan input floats.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: the port scan_en has no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sg13g2_df* $name]} continue
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$inst getName] ($name)"
    }

    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    set loop [$output getNet]
    if {$loop eq "NULL"} {
        error "scan: [$inst getName] drives nothing"
    }

    # The scan twin has two more pins, so the flop is built anew under its
    # own name rather than swapped in place.
    set inst_name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set pins [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [$iterm getNet]]}
    }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    if {$status ni {NONE UNPLACED}} {
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    foreach pin $pins {
        lassign $pin pin_name net
        [$inst findITerm $pin_name] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $loop
    dict incr swapped [$twin getName]
}

set remaining [lmap inst [$block getInsts] {
    expr {[string match sg13g2_df* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $remaining]} {
    error "scan: flops left without scan: [lrange $remaining 0 9]"
}

dict for {name count} $swapped {
    puts "scan flops: $count $name"
}
write_db $::env(DB_OUT)
