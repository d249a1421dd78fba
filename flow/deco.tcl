source flow/settings.tcl

# revision 1000d: a metal-only change on revision 1000c's layout, which connects two spares and moves,
# adds, removes and resizes no cell
set stage_dir $flow_dir/16_deco
file mkdir $stage_dir
set start_dir $flow_dir/15_spare

read_db $start_dir/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# every instance with its master and place, fill and taps included
proc write_instances {path} {
    set file [open $path w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        lassign [$inst getLocation] x y
        puts $file "[$inst getName] [[$inst getMaster] getName] $x $y"
    }
    close $file
}

read_spef $start_dir/$design.spef
set figures [open $stage_dir/figures.rpt w]
proc put_figures {file when} {
    puts $file [format "%s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ss %.1f hold_wns_ff %.1f" $when \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
put_figures $figures before
write_instances $stage_dir/instances_before.txt
set instances_before [llength [$block getInsts]]

global_route -start_incremental
source flow/deco_edit.tcl

# the chains are as stitched, since no flop changes
file copy -force $start_dir/chains.txt $stage_dir/chains.txt

# connections changed by the edit, the spares used, and the spares left for a later change
set report [open $stage_dir/spares_used.txt w]
foreach name $used { puts $report $name }
close $report
set report [open $stage_dir/connections.rpt w]
puts $report "# instance pin old_net new_net"
foreach change $changes { puts $report [join $change " "] }
close $report
set report [open $stage_dir/spares_unused.rpt w]
puts $report "# instance master x_um y_um"
set unused 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [lsearch -exact $taken $inst] >= 0} continue
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    incr unused
}
close $report
puts "deco: $unused spare and tie cells left unused"

# only nets whose pins changed are routed again
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "deco: [llength [lsort -unique $touched]] nets changed, $rerouted of them had wires"
global_route -end_incremental
detailed_route -top_routing_layer M7 -or_seed 1 -output_drc $stage_dir/route_drc.rpt

foreach name $released { [$block findNet $name] setDoNotTouch 1 }

drt::check_drc -output_file $stage_dir/drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $stage_dir/drc.rpt]]]]
close $file
if {$violations > 0} { error "the change leaves $violations router violations" }

# the base layers: the same instances, masters and places, fill and taps included
write_instances $stage_dir/instances_after.txt
if {[exec cat $stage_dir/instances_before.txt] ne [exec cat $stage_dir/instances_after.txt]
        || [llength [$block getInsts]] != $instances_before} {
    error "the base layers changed: the instances differ from revision 1000c's"
}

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
put_figures $figures after
close $figures
report_stage $stage_dir
set report [open $stage_dir/timing.rpt a]
puts $report "router violations $violations"
close $report
source flow/clock_report.tcl
