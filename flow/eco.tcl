source flow/settings.tcl
source tools/eco_steps.tcl

# one ECO round at the 900 MHz period: the first on the routed 870 MHz layout, each later one on
# the round before. A revision built at a period of its own (REVISION, set by its sub-make) keeps
# that period for its rounds
set round $::env(ECO_ROUND)
set stage_dir $flow_dir/13_eco/round_$round
file mkdir $stage_dir
if {$round == 1} {
    set start_dir $flow_dir/12_final
} else {
    set start_dir $flow_dir/13_eco/round_[expr {$round - 1}]
}

if {![info exists ::env(REVISION)]} { set ::env(CORE_PERIOD_PS) 1111.1 }
read_db $start_dir/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# standard cells with their masters and places, fill and taps aside; the macros are fixed
proc write_instances {path} {
    set file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        lassign [$inst getLocation] x y
        puts $file "[$inst getName] [$master getName] $x $y"
    }
    close $file
}

# figures at the start of the round
read_spef $start_dir/$design.spef
set figures [open $stage_dir/figures.rpt w]
proc put_figures {file when} {
    puts $file [format "%s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ss %.1f hold_wns_ff %.1f" $when \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
put_figures $figures before
write_instances $stage_dir/instances_before.txt

# margins, derived in the plan under "Timing ECO"; a revision may set the hold margin of its rounds
set eco_setup_margin 12
set eco_hold_margin 15
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} { set eco_hold_margin $::env(ECO_HOLD_MARGIN_PS) }

# a revision that judges hold by the sign-off (ECO_HOLD_REPORT, the sign-off's timing folder of the
# layout that the round starts from) pads only where its fast corner puts an end under ECO_HOLD_TARGET_PS
set pad_hold 1
if {[info exists ::env(ECO_HOLD_REPORT)]} {
    set short 0
    foreach mode {func shift} {
        set file [open $::env(ECO_HOLD_REPORT)/$mode/FF/sta.tsv]
        while {[gets $file line] >= 0} {
            set fields [split $line "\t"]
            if {[lrange $fields 0 1] ne {slack min}} continue
            if {1000.0 * [lindex $fields 4] < $::env(ECO_HOLD_TARGET_PS)} { incr short }
        }
        close $file
    }
    set file [open $stage_dir/hold_ends.rpt w]
    puts $file "sign-off hold ends under $::env(ECO_HOLD_TARGET_PS) ps at FF: $short"
    close $file
    set pad_hold [expr {$short > 0}]
}

# placed cells stay where they are; only cells that the repair adds or resizes are legalized
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
}
set route_options {-top_routing_layer M7 -or_seed 1}
repair_routed_eco $eco_setup_margin $eco_hold_margin $route_options $platform/rcx_patterns.rules $pad_hold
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
if {$violations > 0} { error "round $round leaves $violations router violations" }

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    $master getName
}]]
write_verilog -remove_cells $physical $stage_dir/$design.v
write_instances $stage_dir/instances_after.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
put_figures $figures after
close $figures
report_stage $stage_dir
set report [open $stage_dir/timing.rpt a]
puts $report "router violations $violations"
close $report
if {[slvt_share] > 25} { error [format "slvt takes %.1f%% of the cells, over 25%%" [slvt_share]] }
source flow/clock_report.tcl
