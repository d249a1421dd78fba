source flow/settings.tcl
set stage_dir $flow_dir/13_eco
file mkdir $stage_dir

# the 900 MHz revision: the routed 870 MHz layout, repaired at the shorter period
set ::env(CORE_PERIOD_PS) 1111.1
read_db $flow_dir/12_final/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# every cell of the 870 MHz layout keeps its place; only cells the repair adds or resizes move
remove_fillers
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
}

set route_options {-top_routing_layer M7 -or_seed 1}
set eco_setup_margin 10
repair_routed $eco_setup_margin $hold_margin $route_options $platform/rcx_patterns.rules

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# fill again, with the same cells as the fill stage
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

drt::check_drc -output_file $stage_dir/drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $stage_dir/drc.rpt]]]]
close $file

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    $master getName
}]]
write_verilog -remove_cells $physical $stage_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage $stage_dir
set report [open $stage_dir/timing.rpt a]
puts $report "router violations $violations"
close $report
if {[slvt_share] > 25} { error [format "slvt takes %.1f%% of the cells, over 25%%" [slvt_share]] }
source flow/clock_report.tcl
