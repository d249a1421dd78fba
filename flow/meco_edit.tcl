# netlist change of the 900m revision, derived by hand from the second patch in eco/: the
# identifier 0x0DAB0003 and STATUS bit 3, DRAINING. Only spare cells of the 900s layout are used,
# each the nearest unused one of its kind to the logic it serves, and only connections change.
# Register values are the flops' D, and QN is their inverse.

set block [ord::get_db_block]
set changes {}
set used {}
set taken {}
set renamed {}
set touched {}

proc instance {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} { error "no net $name" }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares by kind, as the spare stage names them
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_(flop|nand|nor|inv|buf|aoi|oai|xor)(_[0-9])?$} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}

# the nearest unused spare of a kind to a point in database units; it leaves dont_touch, so
# that its pins can be connected
proc spare {kind x y} {
    set best NULL
    set distance 0
    foreach inst [dict get $::spares $kind] {
        if {[lsearch -exact $::taken $inst] >= 0} continue
        lassign [centre $inst] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $d < $distance} {
            set best $inst
            set distance $d
        }
    }
    if {$best eq "NULL"} { error "no unused spare $kind" }
    $best setDoNotTouch 0
    lappend ::taken $best
    lappend ::used [$best getName]
    return $best
}

proc near {name} { return [centre [instance $name]] }

# the tie nets are dont_touch as well: each one that a change needs is released for the edit and
# the routing, and held again after
set released {}
proc release {net} {
    if {![$net isDoNotTouch]} return
    $net setDoNotTouch 0
    lappend ::released [$net getName]
}

# a pin moved from its tie net, or any net, onto another
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} {
        release $old
        $iterm disconnect
        lappend ::touched $old_name
    }
    release $net
    $iterm connect $net
    lappend ::touched [$net getName]
    lappend ::changes [list [$inst getName] $pin $old_name [$net getName]]
}

# a spare gate at a point: PINS pairs input pins with nets, and its output drives a new net
proc gate {kind name point pins} {
    set cell [spare $kind {*}$point]
    foreach {pin signal} $pins { connect $cell $pin $signal }
    set output [odb::dbNet_create $::block meco_$name]
    connect $cell Y $output
    return $output
}

# the same signal carried to a far point through spare buffers, no stretch longer than STEP
proc carry {signal name from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stretches [expr {int(ceil(double($length) / $step))}]
    for {set i 1} {$i < $stretches} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $stretches}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $stretches}]
        set signal [gate buf ${name}_$i [list $x $y] [list A $signal]]
    }
    return $signal
}

# a net of the same or the opposite level as ROOT, through the buffers and inverters of its tree,
# whose driver lies nearest to a point
proc tree_net {root inverted point} {
    lassign $point x y
    set best NULL
    set distance 0
    set queue [list $root 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$parity == $inverted} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [centre [$iterm getInst]] cx cy
                set d [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "NULL" || $d < $distance} {
                    set best $net
                    set distance $d
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match spare_* [[$iterm getInst] getName]]} continue
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet] $parity
            } elseif {[regexp {^INV} $master]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet] [expr {1 - $parity}]
            }
        }
    }
    if {$best eq "NULL"} { error "no net of the tree of [$root getName] at that level" }
    return $best
}

# an ungated leaf of a clock's tree nearest to a point: a net that clocks flops and whose
# drivers lead back to the clock port through buffers and inverters alone
proc ungated_leaf {port point} {
    lassign $point x y
    set best NULL
    set distance 0
    foreach net [$::block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set sinks 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
        }
        if {$sinks == 0 || $driver eq "NULL"} continue
        set trace $net
        set root ""
        while 1 {
            if {[llength [$trace getBTerms]]} {
                set root [[lindex [$trace getBTerms] 0] getName]
                break
            }
            set source NULL
            foreach iterm [$trace getITerms] { if {[$iterm isOutputSignal]} { set source $iterm } }
            if {$source eq "NULL"} break
            set master [[[$source getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
            set trace [[[$source getInst] findITerm A] getNet]
            if {$trace eq "NULL"} break
        }
        if {$root ne $port} continue
        lassign [centre [$driver getInst]] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    if {$best eq "NULL"} { error "no ungated leaf of $port" }
    return $best
}

# a spare flop made a register of the design: clocked by the nearest ungated leaf, renamed as
# synthesis of the twice-patched rtl names it, so that the proofs pair it with the rtl register
proc register {name point port} {
    set flop [spare flop {*}$point]
    lappend ::renamed [$flop getName] $name
    $flop rename $name
    connect $flop CLK [ungated_leaf $port $point]
    return $flop
}

# drain side, beside the drain's read sequencer: DRAINING is the busy state or a beat still offered,
# cleared by the core reset
set sequencer [near {u_drain.reading$_DFFE_PP_}]
set not_reading [pin_net {u_drain.reading$_DFFE_PP_} QN]
foreach bit {0 1 2 3} { set not_outstanding($bit) [pin_net "u_drain.outstanding\[$bit\]\$_DFF_P_" QN] }
set offered [near {u_drain.s_drn_valid$_DFFE_PP_}]
set not_offered [gate buf drain_not_offered $offered [list A [pin_net {u_drain.s_drn_valid$_DFFE_PP_} QN]]]
set first [gate nand drain_first $sequencer [list A $not_reading B $not_outstanding(1)]]
set upper [gate nand drain_upper $sequencer [list A $not_outstanding(2) B $not_outstanding(3)]]
set quiet [gate nor drain_quiet $sequencer [list A $first B $upper]]
set busy [gate nand drain_busy $sequencer [list A $quiet B $not_outstanding(0)]]
set not_busy [gate inv drain_not_busy $sequencer [list A $busy]]
set core_reset [tree_net [pin_net {u_core_reset.rst$_DFF_P_} QN] 1 $sequencer]
set next [gate aoi drain_next $sequencer [list A1 $not_busy A2 $not_offered B1 $core_reset B2 $core_reset]]
set draining [register {u_drain.draining$_DFF_P_} $sequencer core_clk]
connect $draining D $next
set not_draining [odb::dbNet_create $block meco_drain_draining_n]
connect $draining QN $not_draining

# apb side: the synchronizer beside the register file's status bits, fed through spare buffers
set status [near {u_regs.prdata[3]$_SDFFE_PP0P_}]
set crossing [gate inv drain_draining $sequencer [list A $not_draining]]
set crossing [carry $crossing drain_crossing [centre [instance {u_drain.draining$_DFF_P_}]] $status \
    [expr {int(100 * [$block getDbUnitsPerMicron])}]]
set meta [register {u_regs.u_drain_sync.meta$_DFF_P_} $status apb_clk]
connect $meta D $crossing
set not_meta [odb::dbNet_create $block meco_drain_sync_meta_n]
connect $meta QN $not_meta
set meta_level [gate inv drain_sync_meta $status [list A $not_meta]]
set seen [register {u_regs.u_drain_sync.q$_DFF_P_} $status apb_clk]
connect $seen D $meta_level
set not_seen [odb::dbNet_create $block meco_drain_sync_q_n]
connect $seen QN $not_seen

# STATUS bit 3 loads the synchronized state at the start of a status read; the start of a read
# and the status decode are the 900f change's and release 1.0's own nets
set status_draining [gate nor status_draining $status [list A [net {u_regs._0402_}] B $not_seen]]
set old_data [pin_net {u_regs.prdata[3]$_SDFFE_PP0P_} D]
set not_data [gate aoi prdata_3_n $status [list A1 [net feco_apb_start_y] A2 $status_draining \
    B1 $old_data B2 $old_data]]
set data [gate inv prdata_3 $status [list A $not_data]]
connect [instance {u_regs.prdata[3]$_SDFFE_PP0P_}] D $data

# the identifier's bit 0 no longer masked on an identifier read: the gate's mask input goes to a
# tie-high net of the nearest cluster
set mask_gate [instance feco_prdata_0]
lassign [centre $mask_gate] x y
set tie NULL
foreach inst [$block getInsts] {
    if {![string match spare_*_tiehi [$inst getName]]} continue
    lassign [centre $inst] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$tie eq "NULL" || $d < $distance} {
        set tie $inst
        set distance $d
    }
}
connect $mask_gate A2 [[$tie findITerm H] getNet]

puts "meco: [llength $used] spares used, [llength $changes] connections changed; renamed: $renamed"
