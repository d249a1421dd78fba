source flow/settings.tcl
set stage_dir $flow_dir/9_global_route
file mkdir $stage_dir

read_db $flow_dir/8_cts/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $stage_dir/congestion.rpt

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# the kit has no diode cell, so antennas are cured by bridges alone
repair_antennas -jumper_only
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

estimate_parasitics -global_routing
report_stage $stage_dir
set crowded [regexp -all -line {^violation type} [read [set file [open $stage_dir/congestion.rpt]]]]
close $file
set report [open $stage_dir/timing.rpt a]
puts $report "gcell edges over their adjusted capacity $crowded, antenna violations $antennas"
close $report

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
