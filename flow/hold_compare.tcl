# hold slack of every timed endpoint at the fast corner on a stage's database, timed as the flow's
# repair times it (flow/timing.tcl's corners, read_constraints with scan_en and test_mode left free,
# the propagated tree and the stage's own parasitics), for a comparison with the sign-off's endpoint
# slacks (scripts/grade_breakdown.py). Reads FLOW_DIR, HOLD_STAGE (15_spare unless given),
# CORE_PERIOD_PS (the func SDC's period) and HOLD_OUT (a folder); nothing is written back.
# Writes HOLD_OUT/flow_hold.tsv, one line for each endpoint:
#   endpoint  slack_ps  startpoint  launch_ps  capture_ps  points  hold buffers on the path
# where launch_ps is the path's first arrival (the launching clock pin's for a register), capture_ps the
# capturing clock's arrival, and each hold buffer on the path is name:wire_ps:cell_ps (the wire into its
# input and its own delay); and HOLD_OUT/flow_clock.tsv, each register clock pin's earliest arrival.
source flow/settings.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "15_spare"}]
if {![info exists ::env(CORE_PERIOD_PS)]} { error "CORE_PERIOD_PS is not set" }
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
set stage_dir $flow_dir/$stage

read_db $stage_dir/$design.odb
source flow/timing.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
if {![file exists $stage_dir/$design.spef]} { error "$stage_dir has no $design.spef" }
read_spef $stage_dir/$design.spef

set worst [worst_slack -min -scene fast]
puts "hold_compare: $stage_dir at $::env(CORE_PERIOD_PS) ps, hold margin $hold_margin ps, worst fast hold [format %.3f $worst] ps"

set paths [find_timing_paths -path_delay min -scene fast -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
set file [open $out_dir/flow_hold.tsv w]
puts $file "endpoint\tslack_ps\tstartpoint\tlaunch_ps\tcapture_ps\tpoints\thold_buffers"
set count 0
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set points [get_property $path points]
    set launch ""
    set previous ""
    set buffers {}
    set input ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$launch eq ""} { set launch $arrival }
        set name [get_full_name $pin]
        if {[string match hold*/A $name]} {
            set input [list $name [expr {$previous eq "" ? 0.0 : $arrival - $previous}] $arrival]
        } elseif {[string match hold*/Y $name] && $input ne ""} {
            lassign $input input_name wire at
            lappend buffers [format "%s:%.2f:%.2f" [lindex [split $name /] 0] $wire [expr {$arrival - $at}]]
            set input ""
        }
        set previous $arrival
    }
    puts $file [format "%s\t%.3f\t%s\t%.2f\t%.2f\t%d\t%s" $end $slack $start $launch $capture [llength $points] \
        [join $buffers ,]]
    incr count
}
close $file

set file [open $out_dir/flow_clock.tsv w]
puts $file "clock_pin\tarrival_min_ps"
foreach pin [all_registers -clock_pins] {
    puts $file [format "%s\t%.3f" [get_full_name $pin] [get_property $pin arrival_min_rise]]
}
close $file
puts "hold_compare: done, $count endpoints"
