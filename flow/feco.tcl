source flow/settings.tcl
source tools/eco_steps.tcl

# one round of the 900f revision: the first makes the netlist change on the routed 900 MHz layout,
# and each repairs timing
set round $::env(FECO_ROUND)
set stage_dir $flow_dir/14_feco/round_$round
file mkdir $stage_dir
if {$round == 1} {
    set start_dir $flow_dir/13_eco
} else {
    set start_dir $flow_dir/14_feco/round_[expr {$round - 1}]
}

set ::env(CORE_PERIOD_PS) 1111.1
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

read_spef $start_dir/$design.spef
set figures [open $stage_dir/figures.rpt w]
proc put_figures {file when} {
    puts $file [format "%s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ss %.1f hold_wns_ff %.1f" $when \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
put_figures $figures before
write_instances $stage_dir/instances_before.txt

# placed cells stay where they are; only new, resized and repair cells are legalized
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
}
set route_options {-top_routing_layer M7 -or_seed 1}

if {$round == 1} {
    set chains_in $flow_dir/6_scan_stitch/chains.txt
    global_route -start_incremental

    source flow/feco_edit.tcl

    # the new flag joins the apb chain behind the counter index it sits beside
    set chain_file [open $chains_in]
    set chain_text [read $chain_file]
    close $chain_file
    set lines [lmap line [split [string trimright $chain_text \n] \n] { string map $renamed $line }]
    set previous_line [lsearch -exact $lines "  [string map {[ \\[ ] \\]} {u_regs.count_index[0]$_DFFE_PP_}]"]
    set next_name [string map {\\[ [ \\] ]} [string trim [lindex $lines [expr {$previous_line + 1}]]]]
    if {$previous_line < 0 || [string match chain* $next_name]} { error "no chain link after the counter index" }
    set next_si [[instance $next_name] findITerm SI]
    [$flag findITerm SI] connect [$next_si getNet]
    [$flag findITerm SE] connect [pin_net {u_regs.count_index[0]$_DFFE_PP_} SE]
    $next_si disconnect
    $next_si connect $not_flag
    set lines [linsert $lines [expr {$previous_line + 1}] "  [string map {[ \\[ ] \\]} [$flag getName]]"]
    set header [lsearch -regexp $lines {^chain 0 }]
    lassign [lindex $lines $header] word number clock length
    set lines [lreplace $lines $header $header "chain 0 $clock [expr {$length + 1}]"]
    set chain_file [open $stage_dir/chains.txt w]
    puts $chain_file [join $lines \n]
    close $chain_file

    # the new nets get buffers where they break the slew, load or fanout limits, and nothing else does
    set untouched {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [string match feco_* [$net getName]]} continue
        $net setDoNotTouch 1
        lappend untouched [$net getName]
    }
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length
    foreach name $untouched {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    detailed_placement
    check_placement
    foreach name $removed {
        set position [lsearch -exact $locked $name]
        if {$position >= 0} { set locked [lreplace $locked $position $position] }
    }

    # only nets with new or changed pins are routed again
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set changed $name $net }
    }
    set rerouted 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "feco: [dict size $changed] nets changed, $rerouted of them had wires"
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $stage_dir/route_drc.rpt
} else {
    file copy -force $start_dir/chains.txt $stage_dir/chains.txt
}

# repair at the timing ECO's margins, derived in the plan under "Timing ECO": the new paths come
# without hold repair of their own
repair_routed_eco 12 15 $route_options $platform/rcx_patterns.rules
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
