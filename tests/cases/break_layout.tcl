read_db build/flow/6_scan_stitch/dab_engine.odb
set block [ord::get_db_block]

# a gradient macro moved onto a value macro, and one cell taken off the supply
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set value $inst }
        fakeram_256x128 { set gradient $inst }
    }
}
$gradient setPlacementStatus PLACED
$gradient setLocation {*}[$value getLocation]
$gradient setPlacementStatus FIRM
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    [$inst findITerm VDD] disconnect
    break
}
write_db build/flow/checks/broken.odb
