# chains as stitched at global placement
set chains_in $flow_dir/6_scan_stitch/chains.txt
set chains {}
set stream [open $chains_in]
while {[gets $stream line] >= 0} {
    if {[string match "chain *" $line]} {
        lappend chains {}
    } elseif {[string trim $line] ne ""} {
        set inst [$block findInst [string trim $line]]
        if {$inst eq "NULL"} { error "scan restitch: [string trim $line] of $chains_in is not in the design" }
        lset chains end [concat [lindex $chains end] [list $inst]]
    }
}
close $stream
if {[llength $chains] != $scan_chains} { error "scan restitch: $chains_in has [llength $chains] chains" }

# the flop or port behind a net, through buffers and inverters
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return "" }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} { return [$inst getName] }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# check the report against the netlist
set index 0
foreach chain $chains {
    set previous "scan_in\[$index\]"
    foreach inst $chain {
        set found [scan_source [[$inst findITerm SI] getNet]]
        if {$found ne $previous} { error "scan restitch: chain $index, SI of [$inst getName] comes from '$found', not $previous" }
        set previous [$inst getName]
    }
    set buffer [$block findInst scan_out_buffer_$index]
    if {[scan_source [[$buffer findITerm A] getNet]] ne $previous} { error "scan restitch: chain $index does not end on $previous" }
    incr index
}
set listed 0
foreach chain $chains { incr listed [llength $chain] }
set scan_flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SI] ne "NULL"} { incr scan_flops } }
if {$scan_flops != $listed} { error "scan restitch: $scan_flops scan flops, $listed on chains" }

# clock port and source register, as at the stitch
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[dict exists $::port_of [$net getName]]} { return [dict get $::port_of [$net getName]] }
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
set port_of {}
proc cached_clock_port {net} {
    set port [clock_port $net]
    dict set ::port_of [$net getName] $port
    return $port
}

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

# leaf and domain of each flop
set leaf_of {}
set first_stages {}
set index 0
foreach chain $chains {
    set clock [expr {$index == 0 ? "apb_clk" : "core_clk"}]
    foreach inst $chain {
        set clock_net [[$inst findITerm CLK] getNet]
        if {[cached_clock_port $clock_net] ne $clock} { error "scan restitch: [$inst getName] on chain $index is not clocked by $clock" }
        dict set leaf_of $inst [[driver $clock_net] getInst]
        set source [source_register [[$inst findITerm D] getNet]]
        if {$source eq "NULL"} continue
        set source_clock [cached_clock_port [[$source findITerm CLK] getNet]]
        if {$source_clock ne "" && $source_clock ne $clock} { lappend first_stages [$inst getName] }
    }
    incr index
}

# leaf order: leaves by the mean place of their flops in rows of equal flop count, two rows a
# chain, each row taken east then the next west, so that every chain starts and ends near the west edge
proc leaf_order {members count} {
    set groups {}
    foreach inst $members { dict lappend groups [dict get $::leaf_of $inst] $inst }
    set leaves {}
    dict for {leaf flops} $groups {
        set x 0.0
        set y 0.0
        foreach inst $flops {
            lassign [$inst getLocation] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        lappend leaves [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $flops]
    }
    set rows [expr {2 * $count}]
    set total [llength $members]
    set before 0
    set in_row {}
    foreach leaf [lsort -real -index 1 $leaves] {
        set row [expr {min($rows - 1, $before * $rows / $total)}]
        dict lappend in_row $row $leaf
        incr before [llength [lindex $leaf 2]]
    }
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        if {![dict exists $in_row $row]} continue
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach leaf [lsort -real $direction -index 0 [dict get $in_row $row]] {
            set flops [lsort $direction -command {apply {{a b} {
                lassign [$a getLocation] ax ay
                lassign [$b getLocation] bx by
                expr {$ax != $bx ? $ax - $bx : $ay - $by}
            }}} [lindex $leaf 2]]
            lappend order {*}$flops
        }
    }
    return $order
}

# chain 0 keeps the apb_clk flops, and the core_clk order is cut into chains one flop apart at most
set new_chains [list [leaf_order [lindex $chains 0] 1]]
set count [expr {$scan_chains - 1}]
set core_order [leaf_order [concat {*}[lrange $chains 1 end]] $count]
for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * [llength $core_order] / $count}]
    set last [expr {($band + 1) * [llength $core_order] / $count - 1}]
    lappend new_chains [lrange $core_order $first $last]
}

# no chain may end on a synchronizer's first stage, so such a tail trades places with the last flop before it
set new_chains [lmap chain $new_chains {
    set last [expr {[llength $chain] - 1}]
    set keep $last
    while {$keep > 0 && [[lindex $chain $keep] getName] in $first_stages} { incr keep -1 }
    if {$keep != $last} {
        set tail [lindex $chain $keep]
        set chain [linsert [lreplace $chain $keep $keep] end $tail]
    }
    set chain
}]

# flops, leaves, links within a leaf, links across leaves and link length in um
proc chain_figures {chain} {
    set leaves {}
    set shared 0
    set across 0
    set length 0
    set previous ""
    foreach inst $chain {
        set leaf [dict get $::leaf_of $inst]
        dict set leaves $leaf 1
        if {$previous ne ""} {
            if {[dict get $::leaf_of $previous] eq $leaf} { incr shared } else { incr across }
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
    }
    list [llength $chain] [dict size $leaves] $shared $across [expr {round(double($length) / $::dbu)}]
}

# SI pins onto the predecessor's own output net
set old_nets {}
set index 0
foreach chain $new_chains {
    set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $net} {
            $pin disconnect
            $pin connect $net
            dict set old_nets [$old getName] $old
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan restitch: [$inst getName] has no QN net" }
    }

    # the scan_out buffer moves beside the new last flop, which takes the long wire as at the stitch
    set buffer [$block findInst scan_out_buffer_$index]
    set pin [$buffer findITerm A]
    set old [$pin getNet]
    if {$old ne $net} {
        $pin disconnect
        $pin connect $net
        dict set old_nets [$old getName] $old
    }
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    incr index
}

# old shift nets that nothing reads lose their buffers, back to a flop output or a net with other loads
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} return
    }
    odb::dbNet_destroy $net
    if {$iterm eq "NULL"} return
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    incr ::removed_buffers
    foreach input $inputs { remove_dangling $input }
}
set removed_buffers 0
set removed_nets 0
dict for {name net} $old_nets {
    if {[$block findNet $name] eq "NULL"} continue
    set nets_before [llength [$block getNets]]
    remove_dangling $net
    incr removed_nets [expr {$nets_before - [llength [$block getNets]]}]
}
detailed_placement

# the restitched chains in the stitch's format
set report [open $stage_dir/chains.txt w]
set index 0
foreach chain $new_chains {
    set clock [expr {$index == 0 ? "apb_clk" : "core_clk"}]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
}
close $report

# summary, before and after
set summary [open $stage_dir/scan_restitch.rpt w]
puts $summary [format "%-5s | %-38s | %-38s" "" before after]
puts $summary [format "%-5s | %6s %6s %7s %7s %8s | %6s %6s %7s %7s %8s" \
    chain flops leaves shared across um flops leaves shared across um]
set totals_before {0 0 0 0 0}
set totals_after {0 0 0 0 0}
set index 0
foreach old $chains new $new_chains {
    set before [chain_figures $old]
    set after [chain_figures $new]
    set totals_before [lmap a $totals_before b $before { expr {$a + $b} }]
    set totals_after [lmap a $totals_after b $after { expr {$a + $b} }]
    puts $summary [format "%-5d | %6d %6d %7d %7d %8d | %6d %6d %7d %7d %8d" $index {*}$before {*}$after]
    incr index
}
puts $summary [format "%-5s | %6d %6d %7d %7d %8d | %6d %6d %7d %7d %8d" total {*}$totals_before {*}$totals_after]
puts $summary ""
puts $summary "columns: before the restitch, then after; shared and across count links whose two flops are on one leaf or on two"
puts $summary "synchronizer first stages: [llength $first_stages]"
puts $summary "nets removed: $removed_nets, buffers removed: $removed_buffers"
close $summary
puts "scan restitch: [lindex $totals_before 3] links across leaves before, [lindex $totals_after 3] after"
