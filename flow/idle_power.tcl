source flow/settings.tcl
set stage 15_spare
if {[info exists ::env(IDLE_STAGE)]} { set stage $::env(IDLE_STAGE) }
set stage_dir $flow_dir/$stage
set out $::env(IDLE_OUT)
file mkdir $out

read_db $stage_dir/$design.odb
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# functional mode, propagated clocks
set ::clock_tree_built 1
read_sdc $func_sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $stage_dir/$design.spef

# the dump holds nets alone, so each net's pins take its switching
read_vcd -scope $::env(IDLE_SCOPE) -nets -begin_time $::env(IDLE_BEGIN) -end_time $::env(IDLE_END) $::env(IDLE_VCD)

set report [open $out/power.rpt w]
puts $report [format "idle power of %s at TT, %.0f ps core clock" $stage_dir [get_property [get_clocks core_clk] period]]
puts $report "dump $::env(IDLE_VCD), scope $::env(IDLE_SCOPE), $::env(IDLE_BEGIN) to $::env(IDLE_END)"
close $report
report_activity_annotation >> $out/power.rpt
report_power >> $out/power.rpt
report_power -highest_power_instances 20 >> $out/power.rpt

# power groups
proc cell_group {cell master} {
    if {[string match fakeram_* $master]} { return macros }
    if {[string match ICG* $master]} { return clock_gates }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} { return registers }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    # a tree buffer or inverter drives the clock network alone
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] && [lsearch -exact [lmap pin $outputs { sta::is_clock $pin }] 0] < 0} {
        return clock_buffers
    }
    return combinational
}

set names {macros clock_buffers clock_gates registers combinational physical}
foreach name $names { set sums($name) {0 0.0 0.0 0.0 0.0} }
set clocked 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] eq ""} { set group physical } else { set group [cell_group $cell $master] }
    if {$group eq "registers"} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $pin] && [lindex [get_property $pin activity] 0] > 0} { incr clocked }
    }
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    lassign $sums($group) count sum_internal sum_switching sum_leakage sum_total
    set sums($group) [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}
# power by group, registers clocked
set table [open $out/groups.tsv w]
puts $table "group\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name $names {
    puts $table [join [concat $name $sums($name)] "\t"]
}
close $table
set file [open $out/registers.txt w]
puts $file "registers [lindex $sums(registers) 0], clock pin switching $clocked"
close $file

# clock gate pins, transitions a second and share of time high
set table [open $out/gates.tsv w]
puts $table "gate\tmaster\tena_density\tena_duty\tse_density\tse_duty\tgclk_density\tgclk_duty"
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set row [list [get_full_name $cell] [get_property $cell ref_name]]
    foreach port {ENA SE GCLK} {
        lassign [get_property [get_pins -of_objects $cell -filter "lib_pin_name == $port"] activity] density duty
        lappend row $density $duty
    }
    puts $table [join $row "\t"]
}
close $table
puts "idle_power: done"
