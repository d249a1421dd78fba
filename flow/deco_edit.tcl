# netlist change of revision 1000d, derived by hand from the third patch in eco/: the register file
# starts no access while the APB reset synchronizer's stage before its output is set. Only spare cells
# of revision 1000c's layout are used, the nearest unused one of each kind, and only connections change.

set changes {}
set used {}
set taken {}
set touched {}
set released {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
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

# the nearest unused spare of a kind to a point in database units, out of dont_touch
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

# tie nets are dont_touch: each one that the change needs is released, and held again after routing
proc release {net} {
    if {![$net isDoNotTouch]} return
    $net setDoNotTouch 0
    lappend ::released [$net getName]
}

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

proc gate {kind name point pins} {
    set cell [spare $kind {*}$point]
    foreach {pin signal} $pins { connect $cell $pin $signal }
    set output [odb::dbNet_create $::block deco_$name]
    connect $cell Y $output
    return $output
}

# the port net behind its input buffers
proc port_of {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source $iterm } }
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} { return "" }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return ""
}

# the start of an access is the one gate that takes psel with pready_reg and waiting both low
set not_waiting [pin_net {u_regs.waiting$_SDFFE_PP0P_} QN]
set not_ready [pin_net {u_regs.pready_reg$_SDFFE_PP0P_} QN]
set starts {}
foreach iterm [$not_waiting getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
    if {[llength $inputs] != 3 || [lsearch -exact $inputs $not_ready] < 0} continue
    set third [lindex [lmap net $inputs { expr {$net ne $not_waiting && $net ne $not_ready ? $net : [continue]} }] 0]
    if {[port_of $third] eq "apb_psel"} { lappend starts $inst }
}
if {[llength $starts] != 1 || ![string match AND3* [[[lindex $starts 0] getMaster] getName]]} {
    error "no single AND3 of psel, ~pready_reg and ~waiting: [lmap inst $starts { $inst getName }]"
}
set start_gate [lindex $starts 0]
set old_start [[$start_gate findITerm Y] getNet]
set loads [lmap iterm [$old_start getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# start = start_old and not hold, as a spare NAND2 and inverter beside the gate; hold's own flop
# gives its inverse on QN
set point [centre $start_gate]
set not_hold [pin_net {u_apb_reset.hold$_DFF_P_} QN]
set not_start [gate nand start_n $point [list A $old_start B $not_hold]]
set start [gate inv start $point [list A $not_start]]
foreach iterm $loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $start }

puts "deco: start of access at [$start_gate getName] ([llength $loads] loads), [llength $used] spares used,\
    [llength $changes] connections changed"
