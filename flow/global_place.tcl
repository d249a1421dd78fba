source flow/settings.tcl
set stage_dir $flow_dir/5_global_place
file mkdir $stage_dir

read_db $flow_dir/4_scan_swap/$design.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $func_sdc

# scan_en and test_mode are left free here, so that scan and reset-bypass paths are timed and
# buffered too; each sign-off mode holds them by case analysis
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# target density, released or PLACE_DENSITY
if {[info exists ::env(PLACE_DENSITY)]} { set place_density $::env(PLACE_DENSITY) }
global_placement -timing_driven -density $place_density -random_seed $place_seed

# the fences of the floorplan guide global placement alone; the port buffers, the clock tree and
# repair need rows inside them too, next to the cells that they drive
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
report_worst_slack -max > $stage_dir/timing.rpt
report_tns >> $stage_dir/timing.rpt
report_design_area >> $stage_dir/timing.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
