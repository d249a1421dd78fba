source flow/settings.tcl
set stage_dir $flow_dir/6_scan_stitch
file mkdir $stage_dir

read_db $flow_dir/5_global_place/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

if {[info exists ::env(GATE_SPLIT_SPAN)]} { source flow/gate_split.tcl }

# the clock port behind a clock pin, through clock gates and the buffers and inverters of the net
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return "" }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the register behind a data pin, through buffers and inverters
proc source_register {net} {
    while {$net ne "NULL"} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return NULL }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# scan flops by clock domain
set flops {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} { error "[$inst getName] is clocked from '$clock'" }
    dict lappend flops $clock $inst
}

# first stages of synchronizers, whose data comes straight from a register of the other clock
set first_stages {}
dict for {clock members} $flops {
    foreach inst $members {
        set source [source_register [[$inst findITerm D] getNet]]
        if {$source eq "NULL"} continue
        set source_clock [clock_port [[$source findITerm CLK] getNet]]
        if {$source_clock ne "" && $source_clock ne $clock} { lappend first_stages [$inst getName] }
    }
}

# order by place: each core chain takes a band of the strip's height, runs east along the lower half of
# its band and back west along the upper half, so that both of its ends lie near the west edge pins
proc by_coordinate {axis members} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    lsort -command [list apply {{index a b} {expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}}} $index] $members
}
proc out_and_back {members} {
    set by_y [by_coordinate y $members]
    set half [expr {[llength $by_y] / 2}]
    concat [by_coordinate x [lrange $by_y 0 [expr {$half - 1}]]] [lreverse [by_coordinate x [lrange $by_y $half end]]]
}
set chains [list [out_and_back [dict get $flops apb_clk]]]
set core_flops [by_coordinate y [dict get $flops core_clk]]
set count [expr {$scan_chains - 1}]
for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * [llength $core_flops] / $count}]
    set last [expr {($band + 1) * [llength $core_flops] / $count - 1}]
    lappend chains [out_and_back [lrange $core_flops $first $last]]
}

# no chain may end on a synchronizer's first stage, so such a tail trades places with the last flop before it
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    set keep $last
    while {$keep > 0 && [[lindex $chain $keep] getName] in $first_stages} { incr keep -1 }
    if {$keep != $last} {
        set tail [lindex $chain $keep]
        set chain [linsert [lreplace $chain $keep $keep] end $tail]
    }
    set chain
}]

# a net that nothing reads any more loses its driver too, back to the first cell that has other loads
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set iterm [driver $net]
    odb::dbNet_destroy $net
    if {$iterm eq "NULL"} return
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dangling $input }
}

proc place_at_port {inst bterm} {
    $inst setLocation [[$::block getCoreArea] xMin] [[$bterm getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# stitch: scan_in through a port buffer, QN to SI along the chain, the last QN through a buffer to scan_out
set report [open $stage_dir/chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_chain_${index}_in]
    [$buffer findITerm Y] connect $net
    place_at_port $buffer $scan_in

    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} { remove_dangling $old }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_chain_${index}_out]
    [$buffer findITerm Y] connect $net
    $scan_out connect $net

    # the last flop's data output is functional too, so the buffer sits beside the flop and takes the long wire
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    set clock [expr {$index == 0 ? "apb_clk" : "core_clk"}]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
}
close $report
global_connect

set summary [open $stage_dir/scan_stitch.rpt w]
set index 0
foreach chain $chains {
    puts $summary [format "chain %2d %5d flops, ends on %s" $index [llength $chain] [[lindex $chain end] getName]]
    incr index
}
puts $summary "synchronizer first stages: [llength $first_stages]"
close $summary

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
