# core M5 straps
set core_m5_width 0.216
set core_m5_pitch 10.8
set core_m5_offset 0.3

# Every macro channel, and the rows above every macro column, gets pairs of VDD and VSS straps
# measured from its own halo edges, so that no rail there lies more than feed_reach from a strap
# of its net: n pairs, at least 2, over a width w sit at (2i+1)w/2n. A pair's straps lie 10 M5
# tracks apart, which leaves 3 tracks free between them.
set feed_reach 5.0
set channel_pair_tracks 10
set channel_max_width 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_track_origin [lindex $m5_tracks 0]
set m5_track_pitch [expr {[lindex $m5_tracks 1] - $m5_track_origin}]

# macro columns
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set macro_columns {}
foreach box [lsort -integer -index 0 $macro_boxes] {
    lassign $box x0 x1 y0 y1
    if {[llength $macro_columns] && $x0 <= [lindex $macro_columns end 1]} {
        lassign [lindex $macro_columns end] cx0 cx1 cy0 cy1
        lset macro_columns end [list $cx0 [expr {max($cx1, $x1)}] [expr {min($cy0, $y0)}] [expr {max($cy1, $y1)}]]
    } else {
        lappend macro_columns $box
    }
}
if {![llength $macro_columns]} { error "channel straps: no macro placed" }

# channels between columns, halo edge to halo edge
set halo [expr {round($macro_halo * $dbu)}]
set channels {}
foreach left [lrange $macro_columns 0 end-1] right [lrange $macro_columns 1 end] {
    set low [expr {[lindex $left 1] + $halo}]
    set high [expr {[lindex $right 0] - $halo}]
    if {$high <= $low || $high - $low > $channel_max_width * $dbu} continue
    lappend channels [list $low $high [expr {min([lindex $left 2], [lindex $right 2])}] \
        [expr {max([lindex $left 3], [lindex $right 3])}]]
}
if {![llength $channels]} { error "channel straps: no macro channel found" }

# spans above the columns; a strip to the core edge too narrow for straps of its own joins its column
set strap_spans $channels
set edge_strip [expr {round(2 * $feed_reach * $dbu)}]
foreach column $macro_columns {
    lassign $column x0 x1 y0 y1
    set low [expr {max($x0 - $halo, [$core xMin])}]
    set high [expr {min($x1 + $halo, [$core xMax])}]
    if {$low - [$core xMin] < $edge_strip} { set low [$core xMin] }
    if {[$core xMax] - $high < $edge_strip} { set high [$core xMax] }
    lappend strap_spans [list $low $high $y0 $y1]
}

# strap centres per net, on M5 tracks
set pair_step [expr {$channel_pair_tracks * $m5_track_pitch}]
set strap_centres(VDD) {}
set strap_centres(VSS) {}
foreach span $strap_spans {
    lassign $span low high
    set pairs [expr {max(2, int(ceil(($high - $low) / (2.0 * $feed_reach * $dbu))))}]
    set step [expr {round(($high - $low) / double($pairs) / $m5_track_pitch) * $m5_track_pitch}]
    set first [expr {$low + ($high - $low) / (2.0 * $pairs) - $pair_step / 2.0}]
    set first [expr {$m5_track_origin + round(($first - $m5_track_origin) / $m5_track_pitch) * $m5_track_pitch}]
    lappend strap_centres(VDD) [list $first $step $pairs]
    lappend strap_centres(VSS) [list [expr {$first + $pair_step}] $step $pairs]
}

# the core grid's M5, in place of its single uniform stripe
proc add_channel_straps {} {
    global strap_spans strap_centres core_m5_width core_m5_pitch core_m5_offset
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # uniform straps outside the spans, at the released phase with ground first
    set width [expr {round($core_m5_width * $dbu)}]
    set pitch [expr {round($core_m5_pitch * $dbu)}]
    foreach net {VSS VDD} shift [list 0 [expr {$pitch / 2}]] {
        set runs {}
        set run {}
        for {set x [expr {[$core xMin] + round($core_m5_offset * $dbu) + $shift}]} \
                {$x + $width / 2 <= [$core xMax]} {incr x $pitch} {
            set inside 0
            foreach span $strap_spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set inside 1 }
            }
            if {!$inside} {
                lappend run $x
            } elseif {[llength $run]} {
                lappend runs $run
                set run {}
            }
        }
        if {[llength $run]} { lappend runs $run }
        foreach run $runs {
            add_pdn_stripe -grid core -layer M5 -width $core_m5_width -pitch $core_m5_pitch -nets $net \
                -offset [expr {([lindex $run 0] - [$core xMin]) / double($dbu)}] -number_of_straps [llength $run]
        }
    }

    # pairs in the spans
    foreach net {VDD VSS} {
        foreach straps $strap_centres($net) {
            lassign $straps first step count
            add_pdn_stripe -grid core -layer M5 -width $core_m5_width -nets $net \
                -pitch [expr {$step / double($dbu)}] \
                -offset [expr {($first - [$core xMin]) / double($dbu)}] -number_of_straps $count
        }
    }
}

# M5 straps of each net through every channel and above every column, and the M5 tracks they take
proc report_channel_straps {minimum} {
    global channels macro_columns macro_halo m5 m5_tracks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top [[$block getCoreArea] yMax]
    set halo [expr {round($macro_halo * $dbu)}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] < 10 * $dbu} continue
                lappend straps [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set short {}

    # channels
    foreach channel $channels {
        lassign $channel low high bottom column_top
        set blocked 0
        set available 0
        foreach track $m5_tracks {
            if {$track < $low || $track > $high} continue
            incr available
            foreach strap $straps {
                lassign $strap net x0 x1
                set reach [expr {[$m5 getSpacing [expr {$x1 - $x0}]] + [$m5 getWidth] / 2}]
                if {$track > $x0 - $reach && $track < $x1 + $reach} {
                    incr blocked
                    break
                }
            }
        }
        set line [format "channel x %.2f to %.2f um:" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        foreach net {VDD VSS} {
            set xs {}
            foreach strap $straps {
                lassign $strap strap_net x0 x1 y0 y1
                set x [expr {($x0 + $x1) / 2}]
                if {$strap_net eq $net && $x >= $low && $x <= $high && $y0 <= $bottom + $dbu && $y1 >= $column_top} {
                    lappend xs [format %.2f [expr {$x / double($dbu)}]]
                }
            }
            set xs [lsort -unique -real $xs]
            set reach 0.0
            set last [expr {$low / double($dbu)}]
            foreach x [concat $xs [expr {$high / double($dbu)}]] {
                set reach [expr {max($reach, ($x - $last) / ($last == $low / double($dbu) || $x == $high / double($dbu) ? 1.0 : 2.0))}]
                set last $x
            }
            append line [format " %s %d at x %s, rails up to %.2f um from one;" $net [llength $xs] [join $xs {, }] $reach]
            if {[llength $xs] < $minimum} {
                lappend short [format "%s in the channel at x %.2f um" $net [expr {$low / double($dbu)}]]
            }
        }
        puts "$line M5 tracks blocked $blocked of $available"
    }

    # rows above the columns
    foreach column $macro_columns {
        lassign $column x0 x1 y0 y1
        set line [format "above the column x %.2f to %.2f um:" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
        foreach net {VDD VSS} {
            set count 0
            foreach strap $straps {
                lassign $strap strap_net sx0 sx1 sy0 sy1
                set x [expr {($sx0 + $sx1) / 2}]
                if {$strap_net eq $net && $x >= $x0 - $halo && $x <= $x1 + $halo
                        && $sy0 <= $y1 + $halo + $dbu && $sy1 >= $top - $dbu} {
                    incr count
                }
            }
            append line " $net $count;"
            if {$count < $minimum} {
                lappend short [format "%s above the column at x %.2f um" $net [expr {$x0 / double($dbu)}]]
            }
        }
        puts $line
    }
    # rows above the macros, from core edge to core edge
    set rows_bottom 0
    foreach column $macro_columns { set rows_bottom [expr {max($rows_bottom, [lindex $column 3] + $halo)}] }
    set core [$block getCoreArea]
    set line "rows above the macros:"
    foreach net {VDD VSS} {
        set xs {}
        foreach strap $straps {
            lassign $strap strap_net sx0 sx1 sy0 sy1
            if {$strap_net eq $net && $sy0 <= $rows_bottom + $dbu && $sy1 >= $top - $dbu} {
                lappend xs [expr {($sx0 + $sx1) / 2}]
            }
        }
        set xs [lsort -unique -integer $xs]
        set reach [expr {max([lindex $xs 0] - [$core xMin], [$core xMax] - [lindex $xs end])}]
        foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] { set reach [expr {max($reach, ($b - $a) / 2.0)}] }
        append line [format " %s rails up to %.2f um from a strap;" $net [expr {$reach / double($dbu)}]]
    }
    puts $line

    if {[llength $short]} { error "channel straps: fewer than $minimum M5 straps of [join $short {, }]" }
}
