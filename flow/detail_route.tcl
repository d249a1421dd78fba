source flow/settings.tcl
set stage_dir $flow_dir/10_detail_route
file mkdir $stage_dir

read_db $flow_dir/9_global_route/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_options {-top_routing_layer M7 -or_seed 1}
detailed_route {*}$route_options -output_drc $stage_dir/route_drc.rpt
repair_routed $setup_margin $hold_margin $route_options $platform/rcx_patterns.rules

drt::check_drc -output_file $stage_dir/drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $stage_dir/drc.rpt]]]]
close $file
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# layout first, since extraction drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage $stage_dir
set report [open $stage_dir/timing.rpt a]
puts $report "router violations $violations, antenna violations $antennas"
close $report
