source flow/settings.tcl
set view_stage $env(VIEW_STAGE)
set stage_dir $flow_dir/$env(VIEW_DIR)
file mkdir $stage_dir
read_db $flow_dir/$view_stage/$design.odb

# one corner a session, since a view written with several corners loaded takes the slow
# clock-to-output at the fast corner too, which would hide hold misses at the cluster level
set corner $env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# the port drivers are left out, since the timing view would otherwise count a buffer's
# delay into every arc and the cluster adds its own drivers
set sdc $stage_dir/func_no_driver.sdc
set source [open $func_sdc]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc
read_spef $flow_dir/$view_stage/$design.spef

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
