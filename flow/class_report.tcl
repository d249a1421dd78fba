# worst setup slack at SS and hold slack at FF of each path class on a stage's database (CLASS_STAGE),
# in functional mode as sign-off times it: scan_en and test_mode held, the tree propagated where the
# stage has one, and the stage's own parasitics where it wrote them, else the placement estimate
source flow/settings.tcl
set stage_dir $flow_dir/$env(CLASS_STAGE)
read_db $stage_dir/$design.odb
source flow/timing.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocked [expr {[llength [get_cells -quiet clock_trunk_root]] > 0}]
if {$clocked} { set ::clock_tree_built 1 }
read_sdc $func_sdc
if {[file exists $stage_dir/$design.spef]} {
    read_spef $stage_dir/$design.spef
    set wires "extracted ($design.spef)"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# the classes of the plan, by the registers or macro pins that end their paths, the macros that start
# them, or the north and south ports of the core clock's interfaces
set classes {
    scalar_fp32_add    {to {u_scalar.add.*}}
    scalar_multiply    {to {u_scalar.multiply.*}}
    scatter_multiply   {to {u_lane_*.scatter.g_multiply*}}
    scatter_loop_add   {to {u_lane_*.scatter.add_low* u_lane_*.scatter.add_high* u_lane_*.scatter.hold_*}}
    dot_multiply       {to {u_lane_*.dot.g_multiply*}}
    front_end_multiply {to {u_front_end.*multiply*}}
    front_end_add      {to {u_front_end.add.*}}
    sram_inputs        {macro_in {}}
    sram_outputs       {macro_out {}}
    core_outputs       {ports_out {n_* s_*}}
    core_inputs        {ports_in {n_* s_*}}
    all_endpoints      {all {}}
}
# the enables of register clock gates, where synthesis made them
if {[llength [get_cells -quiet *clockgate*]]} {
    set classes [linsert $classes end-2 clock_gate_enable {to {*clockgate*}}]
}

proc class_paths {kind patterns delay corner} {
    switch $kind {
        to {
            set pins {}
            foreach pattern $patterns {
                foreach cell [get_cells -quiet $pattern] {
                    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                        lappend pins $pin
                    }
                }
            }
            if {![llength $pins]} { return "" }
            return [find_timing_paths -path_delay $delay -scene $corner -to $pins -group_path_count 1]
        }
        macro_in {
            set pins [get_pins -quiet -of_objects [get_cells -quiet *.macro] -filter "direction == input"]
            return [find_timing_paths -path_delay $delay -scene $corner -to $pins -group_path_count 1]
        }
        macro_out {
            return [find_timing_paths -path_delay $delay -scene $corner -from [get_cells -quiet *.macro] -group_path_count 1]
        }
        ports_out {
            set ports [get_ports -quiet -filter "direction == output" $patterns]
            return [find_timing_paths -path_delay $delay -scene $corner -to $ports -group_path_count 1]
        }
        all {
            return [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1]
        }
        ports_in {
            set ports [get_ports -quiet -filter "direction == input" $patterns]
            return [find_timing_paths -path_delay $delay -scene $corner -from $ports -group_path_count 1]
        }
    }
}

set report [open $stage_dir/classes.rpt w]
puts $report "path classes of $stage_dir at [expr {$core_period}] ps, [expr {$clocked ? "propagated clocks" : "ideal clocks"}], $wires"
puts $report [format "%-19s %9s %9s  %s" class setup_ss hold_ff "worst setup path"]
foreach {name spec} $classes {
    lassign $spec kind patterns
    set values {}
    set worst ""
    foreach delay {max min} corner {slow fast} {
        set paths [class_paths $kind $patterns $delay $corner]
        if {![llength $paths]} { error "class $name has no timed path at $corner" }
        # one path for each path group: the worst of them
        set path [lindex $paths 0]
        foreach other $paths {
            if {[get_property $other slack] < [get_property $path slack]} { set path $other }
        }
        lappend values [get_property $path slack]
        if {$delay eq "max"} {
            set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $report [format "%-19s %9.1f %9.1f  %s" $name {*}$values $worst]
}
puts $report [format "slvt %.1f%% of cells" [slvt_share]]

# register clock gates and the registers behind them, by unit
set block [ord::get_db_block]
set units {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *clockgate* [$inst getName]]} continue
    set registers 0
    set unit ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        incr registers
        if {$unit eq ""} { regexp {^([^.]+)} [[$iterm getInst] getName] -> unit }
    }
    if {[string match u_regs.* $unit]} { set unit u_regs }
    dict incr units $unit.gates
    dict incr units $unit.registers $registers
}
if {[dict size $units]} {
    puts $report ""
    puts $report [format "%-19s %6s %9s" unit gates registers]
    set total_gates 0
    set total_registers 0
    foreach unit [lsort -unique [lmap key [dict keys $units] { regsub {\.(gates|registers)$} $key {} }]] {
        set gates [dict get $units $unit.gates]
        set registers [dict get $units $unit.registers]
        incr total_gates $gates
        incr total_registers $registers
        puts $report [format "%-19s %6d %9d" $unit $gates $registers]
    }
    puts $report [format "%-19s %6d %9d" all $total_gates $total_registers]
}
close $report
