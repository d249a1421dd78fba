# register clock gates split by placement
# a gate whose registers span more than a clock leaf's region (GATE_SPLIT_SPAN, half-perimeter in
# microns) gets copies, each on the same enables and driving the registers of one region, so that
# the tree builder can treat every gate as a leaf
set split_span [expr {$::env(GATE_SPLIT_SPAN) * [$block getDbUnitsPerMicron]}]

proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend pins $iterm }
    }
    return $pins
}

proc span {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# halves at the median of the longer side until each part fits
proc regions {pins} {
    if {[llength $pins] < 2 || [span $pins] <= $::split_span} { return [list $pins] }
    set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
    set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [regions [lrange $sorted 0 [expr {$half - 1}]]] [regions [lrange $sorted $half end]]
}

set gates_split 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {![string match *clockgate* [$gate getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set parts [regions [register_pins $output]]
    if {[llength $parts] < 2} continue
    incr gates_split
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set name [$gate getName]_split$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$output getName]_split$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach pin $part {
            $pin disconnect
            $pin connect $net
            lassign [[$pin getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    # the first part keeps the gate, moved to its middle
    set part [lindex $parts 0]
    set xs [lmap pin $part { lindex [[$pin getInst] getLocation] 0 }]
    set ys [lmap pin $part { lindex [[$pin getInst] getLocation] 1 }]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
puts "gate split: $gates_split gates split into $copies more copies, at a span of $::env(GATE_SPLIT_SPAN) um"
