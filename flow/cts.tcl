source flow/settings.tcl
set stage_dir $flow_dir/8_cts
file mkdir $stage_dir

read_db $flow_dir/7_detail_place/$design.odb
source flow/timing.tcl
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform prices clock wires at 51 ohm/um, where the tree runs on M5 at 19
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_buffer [$db findMaster BUFx12_ASAP7_75t_R]

proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# srams off the tree
# the tree builder would put them on a tree of their own that reaches them far earlier than the
# registers beside them, so they are hung on the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate [[driver $net] getInst]
    dict lappend srams [$gate getName] [list $pin $net]
    $pin disconnect
}

# lane channels, the gap between the value column and the gradient column of each lane gate
set lanes {}
dict for {gate pins} $srams {
    set boxes [lsort -integer -index 0 [lmap pair $pins {
        set box [[[lindex $pair 0] getInst] getBBox]
        list [$box xMin] [$box xMax]
    }]]
    set left [lindex $boxes 0 1]
    set right [lindex $boxes end 0]
    set middle [expr {($left + $right) / 2}]
    dict set channels $gate $middle
    lappend lanes [list [microns $middle] $gate]
}
set lanes [lsort -real -index 0 $lanes]
set hub_x [expr {[tcl::mathop::+ {*}[lmap lane $lanes { lindex $lane 0 }]] / [llength $lanes]}]

proc trunk_cell {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_buffer $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# core clock trunk
# the port at mid-height on the west edge feeds a spine along the center line, with a repeater in the
# channel of the second lane, to a hub midway between the lane channels; there a buffer for each side
# drives the lane gates of that side, and a third the center, so that mirrored lanes are reached alike
set port_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set root [trunk_cell clock_trunk_root [microns [$core xMin]] $middle_y $port_net]
set spine [trunk_cell clock_trunk_spine [lindex $lanes 1 0] $middle_y $root]
set west [trunk_cell clock_trunk_west [expr {$hub_x - 1}] $middle_y $spine]
set east [trunk_cell clock_trunk_east [expr {$hub_x + 1}] $middle_y $spine]
set center [trunk_cell clock_trunk_center $hub_x [expr {$middle_y + 1}] $spine]
set trunk_nets [list $port_net $root $spine $west $east]

# each lane gate moves to its channel on the center line and hangs on the trunk of its side
set gates [lmap lane $lanes { lindex $lane 1 }]
foreach lane $lanes {
    lassign $lane x name
    set gate [$block findInst $name]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($middle_y * $dbu)}]
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect [expr {$x < $hub_x ? $west : $east}]
}

# every other sink of the core clock hangs on the center buffer
foreach iterm $sinks {
    if {[[$iterm getInst] getName] in $gates} continue
    $iterm disconnect
    $iterm connect $center
}
detailed_placement

# the trunk keeps its cells, and its wires have twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
set_dont_touch [concat [lmap net $trunk_nets { $net getName }] \
    [lmap net [lrange $trunk_nets 1 end] { [[driver $net] getInst] getName }]]

# trees below the trunk, balanced against each other through the lane gates
set tree_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set tree_options [list -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_R -apply_ndr none]

# the builder's own slew aim follows the period, which at 1 GHz takes the leaves to BUFx12; a revision
# may fix the aim instead (CLOCK_SLEW_PS), so that the leaves are sized by their load and wire
if {[info exists ::env(CLOCK_SLEW_PS)]} { lappend tree_options -max_slew $::env(CLOCK_SLEW_PS) }
if {[info exists ::env(CLOCK_LEAF_BUFFER)]} { lappend tree_options -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) }
build_clock_tree $tree_options 25
report_cts -out_file $stage_dir/cts.rpt

# srams onto the tree of their gate, each with a buffer of its own beside its clock pin, driven from the
# net above the leaf buffer nearest that pin, so that the sram is clocked with the registers around it
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::tree_buffers} continue
        set below [leaf_buffers [[$inst findITerm Y] getNet]]
        lappend found {*}[expr {[llength $below] ? $below : [list $inst]}]
    }
    return $found
}
set sram_buffers {}
dict for {gate pins} $srams {
    set leaves [leaf_buffers [[[$block findInst $gate] findITerm GCLK] getNet]]
    foreach pair $pins {
        lassign $pair pin net
        lassign [$pin getAvgXY] -> pin_x pin_y
        set nearest ""
        set distance Inf
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set far [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$far < $distance} {
                set distance $far
                set nearest $leaf
            }
        }
        set name [string map {. _ \\ {} [ _ ] _} [[$pin getInst] getName]]_clock
        set master [$nearest getMaster]
        if {[info exists ::env(CLOCK_SRAM_BUFFER)]} { set master [$db findMaster $::env(CLOCK_SRAM_BUFFER)] }
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set inward [expr {$pin_x < [dict get $channels $gate] ? $dbu : -$dbu - [$master getWidth]}]
        $buffer setLocation [expr {$pin_x + $inward}] $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        lappend sram_buffers ${name}_buffer
    }
}
set_dont_touch $sram_buffers
detailed_placement

# chains stitched again in leaf order, before hold repair pads the shift links
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} { source flow/scan_restitch.tcl }

# timing with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage $stage_dir

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
source flow/clock_report.tcl
