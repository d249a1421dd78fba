source flow/settings.tcl
set stage_dir $flow_dir/7_detail_place
file mkdir $stage_dir

read_db $flow_dir/6_scan_stitch/$design.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $func_sdc

# scan_en and test_mode are left free for repair, as in global placement
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing in functional mode, clocks still ideal
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report [open $stage_dir/timing.rpt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
puts $report ""
set worst {}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq ""} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    regexp {^(u_lane_[0-9]+\.[a-z_]+|[a-z_]+)} $endpoint unit
    if {![dict exists $units $unit] || $slack < [dict get $units $unit]} { dict set units $unit $slack }
}
puts $report "worst paths"
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
    puts $report [format "%8.1f  %s -> %s" {*}$path]
}
puts $report ""
puts $report "worst slack by unit"
foreach {unit slack} [lsort -stride 2 -index 1 -real $units] {
    puts $report [format "%8.1f  %s" $slack $unit]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area >> $stage_dir/timing.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
