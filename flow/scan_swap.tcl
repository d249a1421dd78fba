source flow/settings.tcl
set stage_dir $flow_dir/4_scan_swap
file mkdir $stage_dir

read_db $flow_dir/3_pdn/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops become their scan twins, enabled from scan_en; the chains are stitched after placement
# the reset synchronizers stay plain, and their asynchronous-reset flops have no twin anyway
# the twin has two pins more, so each flop is rebuilt under its own name and in its own fence
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    foreach {pattern twin} $scan_twins {
        if {![regsub -- "^$pattern\$" $master_name $twin twin_name]} continue
        if {1 in [lmap exclude $scan_exclude { string match $exclude $name }]} {
            lappend kept $name
            break
        }
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
        dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
        if {$group ne "NULL"} { $group addInst $inst }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
        break
    }
}
global_connect

set report [open $stage_dir/scan_swap.rpt w]
puts $report "swapped $swapped flops"
puts $report "kept [llength $kept] flops: [join $kept { }]"
close $report

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
