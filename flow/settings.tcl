set design dab_engine
# stage databases, build/flow unless FLOW_DIR names another folder
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set func_sdc constraints/dab_engine_func.sdc
set_thread_count 8

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef]
set slow_libs {}
foreach vt {RVT LVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

# flops and clock gates stay rvt, and the weakest sizes are left out as in synthesis
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L}

# floorplan
set value_master fakeram_256x64
set gradient_master fakeram_256x128

# outline fixed at rtl freeze
set die_width 404.676
set die_height 115.830
set core_margin 2.16
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set edge_pin_pitch 0.288
set regs_prefix u_regs.

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 16
set scan_twins {
    {DFFHQNx([0-9])_ASAP7_75t_(R|L)} {SDFHx\1_ASAP7_75t_\2}
    {DFFLQNx([0-9])_ASAP7_75t_(R|L)} {SDFLx\1_ASAP7_75t_\2}
}
set scan_exclude {u_core_reset.* u_apb_reset.*}

# placement
set place_density 0.62
set place_seed 1

# a repeater where a wire's own delay, 0.38 r c l^2, reaches a buffer's (about 25 ps at SS),
# which is where the review of interconnect optimization techniques, section 3 (repeater insertion), puts the optimum;
# with M4 and M5 at 20 ohm and 0.18 fF per um that is some 130 um
set max_wire_length 130

# drop estimate
set ir_activity 0.2
