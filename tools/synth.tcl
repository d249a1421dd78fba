# gatesyn tools/synth.tcl OUT_DIR CHANNELS_PER_CYCLE SDC SOURCE..
lassign $argv out_dir channels sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

# slow corner libraries, rvt first for the time unit and the flops
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef]

# cells left to layout
# flops and clock gates stay rvt, DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come from the swap after the floorplan
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
# equivalence and the sign-off rtl check pair registers by name and value, so none is
# joined, dropped as constant or stored inverted
set_design_rules -same_polarity
set_register_policy keep
if {![info exists ::env(SYNTH_KEEP_REGISTERS)] || $::env(SYNTH_KEEP_REGISTERS)} {
    set_keep_registers
}

# register clock gates, off for the released revisions
# the gate is named so that its drive suits a clock leaf, and the synchronizers and the apb domain
# are left out, since a gated synchronizer can miss a toggle
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""}]
if {$gating} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) \
        -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) \
        -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
}

# lanes and the register file stay whole, so that the floorplan can measure their logic by name
set_keep_hierarchy {dab_lane dab_regs}

read_rtl -top dab_engine -parameter CHANNELS_PER_CYCLE=$channels $sources
link_design
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/dab_engine.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record -flat $out_dir/registers.txt
if {$gating} { write_hints $out_dir/hints }

report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
