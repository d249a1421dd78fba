# gatesyn tools/synth_units.tcl OUT_DIR CHANNELS_PER_CYCLE SDC SOURCE..
# the frozen rtl with every unit kept whole, for the size report per unit only; the flow takes the flat netlist
lassign $argv out_dir channels sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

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

# the settings of tools/synth.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units of the top and of a lane
set_keep_hierarchy {dab_reset_sync dab_window_ctl dab_query_in dab_front_end dab_value_load dab_drain dab_pipe
    dab_lane dab_gather dab_dot dab_scatter dab_scalar dab_sample_out dab_regs dab_cfg_sync dab_cnt_sync}

read_rtl -top dab_engine -parameter CHANNELS_PER_CYCLE=$channels $sources
link_design
read_sdc -read_dir /opt/signoff $sdc
synthesize
report_cell_usage > $out_dir/cells.rpt
