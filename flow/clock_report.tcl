# latency of the clock at the registers, skew, and how far the registers at ports lie from the mean,
# in functional mode as sign-off times it: propagated clocks, scan_en and test_mode held
set ::clock_tree_built 1
read_sdc $func_sdc

proc latency {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# registers at ports: those that inputs reach, and those that drive outputs
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin direction] eq "input"} { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
}

set means {}
set srams {}
set report [open $stage_dir/clock.rpt w]
puts $report [format "%-9s %-6s %8s %8s %8s %8s %8s %8s %8s %6s" \
    clock corner sinks min mean max skew port_off bar over]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set bar [expr {max(0.05 * [get_property $clock period], 30.0)}]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend srams $pin
            continue
        }
        lappend pins $pin
    }
    foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
            set time [latency $pin $corner $name]
            if {$time ne ""} { dict set times [get_full_name [get_cells -of_objects $pin]] $time }
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set off 0.0
        set over 0
        dict for {register time} $times {
            if {![dict exists $port_registers $register]} continue
            set off [expr {max($off, abs($time - $mean))}]
            if {abs($time - $mean) > $bar} { incr over }
        }
        dict set means $name $corner $mean
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-9s %-6s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" \
            $name $corner [llength $values] $low $mean $high [expr {$high - $low}] $off $bar $over]
    }
}

# srams against the mean of the registers
puts $report ""
puts $report [format "%-50s %8s %8s" sram slow fast]
foreach pin $srams {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set offsets [lmap corner {slow fast} { expr {[latency $pin $corner $clock] - [dict get $means $clock $corner]} }]
    puts $report [format "%-50s %+8.1f %+8.1f" [get_full_name [get_cells -of_objects $pin]] {*}$offsets]
}
close $report
