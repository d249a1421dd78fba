source flow/settings.tcl

# one round of the 900m revision: a metal-only change on the 900s layout, which connects spares
# and moves, adds, removes and resizes no cell
set round $::env(MECO_ROUND)
set stage_dir $flow_dir/16_meco/round_$round
file mkdir $stage_dir
if {$round != 1} { error "round $round: no repair by spares is scripted, and round 1 did not meet the margins" }
set start_dir $flow_dir/15_spare

set ::env(CORE_PERIOD_PS) 1111.1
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
source flow/meco_edit.tcl

# chain report lines name flops with their brackets escaped
proc chain_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {line} { string map {\\[ [ \\] ]} [string trim $line] }

set chain_file [open $start_dir/chains.txt]
set lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file

# a new register joins a chain after the listed flop nearest to it, among the chains that CHOOSE
# accepts by index and length; it takes the link that reached the next flop, and passes its own
# inverted output on
proc stitch {flop choose} {
    lassign [centre $flop] x y
    set best -1
    set distance 0
    set chain -1
    set length 0
    set position -1
    foreach line $::lines {
        incr position
        if {[regexp {^chain ([0-9]+) \S+ ([0-9]+)} $line -> chain length]} continue
        if {![{*}$choose $chain $length]} continue
        set next [lindex $::lines [expr {$position + 1}]]
        if {$next eq "" || [string match chain* $next]} continue
        set inst [$::block findInst [plain_name $line]]
        if {$inst eq "NULL"} { error "chain flop [plain_name $line] is not in the layout" }
        lassign [centre $inst] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $d < $distance} {
            set best $position
            set distance $d
        }
    }
    if {$best < 0} { error "no chain takes [$flop getName]" }
    stitch_after $flop $best
}

proc stitch_after {flop position} {
    set previous [$::block findInst [plain_name [lindex $::lines $position]]]
    set next [$::block findInst [plain_name [lindex $::lines [expr {$position + 1}]]]]
    set next_si [$next findITerm SI]
    connect $flop SI [$next_si getNet]
    connect $flop SE [[$previous findITerm SE] getNet]
    connect $next SI [[$flop findITerm QN] getNet]
    set ::lines [linsert $::lines [expr {$position + 1}] "  [chain_name [$flop getName]]"]
    for {set header $position} {$header >= 0} {incr header -1} {
        if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)} [lindex $::lines $header] -> chain clock length]} break
    }
    set ::lines [lreplace $::lines $header $header "chain $chain $clock [expr {$length + 1}]"]
    return [expr {$position + 1}]
}

# core chains stay balanced: the drain register joins one of the shortest
set core_lengths {}
foreach line $lines {
    if {[regexp {^chain ([0-9]+) \S+ ([0-9]+)} $line -> chain length] && $chain > 0} { lappend core_lengths $length }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
stitch [instance {u_drain.draining$_DFF_P_}] [list apply {{shortest chain length} {
    expr {$chain > 0 && $length == $shortest}
}} $shortest]

# the synchronizer joins the apb chain as two neighbouring links, so that no chain ends on its
# first stage
stitch [instance {u_regs.u_drain_sync.meta$_DFF_P_}] {apply {{chain length} { expr {$chain == 0} }}}
set meta_line [lsearch -exact $lines "  [chain_name {u_regs.u_drain_sync.meta$_DFF_P_}]"]
stitch_after [instance {u_regs.u_drain_sync.q$_DFF_P_}] $meta_line
set chain_file [open $stage_dir/chains.txt w]
puts $chain_file [join $lines \n]
close $chain_file

# connections changed by the edit, the spares used and renamed, and the spares left for a later change
set report [open $stage_dir/spares_used.txt w]
foreach name $used { puts $report $name }
close $report
set report [open $stage_dir/renamed.txt w]
foreach {old new} $renamed { puts $report "$old $new" }
close $report
set report [open $stage_dir/connections.rpt w]
foreach {old new} $renamed { puts $report "# $old renamed $new" }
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
puts "meco: $unused spare and tie cells left unused"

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
puts "meco: [llength [lsort -unique $touched]] nets changed, $rerouted of them had wires"
global_route -end_incremental
detailed_route -top_routing_layer M7 -or_seed 1 -output_drc $stage_dir/route_drc.rpt

foreach name $released { [$block findNet $name] setDoNotTouch 1 }

drt::check_drc -output_file $stage_dir/drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $stage_dir/drc.rpt]]]]
close $file
if {$violations > 0} { error "round $round leaves $violations router violations" }

# the base layers: the same instances, masters and places, fill and taps included, the renamed
# spare flops aside
write_instances $stage_dir/instances_after.txt
set before [open $stage_dir/instances_before.txt]
set after [open $stage_dir/instances_after.txt]
set before_lines [lsort [lmap line [split [string trim [read $before]] \n] { string map $renamed $line }]]
set after_lines [lsort [split [string trim [read $after]] \n]]
close $before
close $after
if {$before_lines ne $after_lines || [llength [$block getInsts]] != $instances_before} {
    error "the base layers changed: the instances differ from the 900s layout's"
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
