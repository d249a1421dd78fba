source flow/settings.tcl
set stage_dir $flow_dir/7_detail_place

read_db $stage_dir/$design.odb
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_sdc $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# the platform gives M8 no resistance; this is the extraction rules' value
set_layer_rc -layer M8 -resistance 8.4e-3

# cell power at the typical corner with a flat activity, and the srams at their stated power
# before the tree each clock gate drives its whole branch and takes its switching power on one cell,
# so the gates keep only their own internal power here and the branch power is left to the tree
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $value_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power 3e-3
    } elseif {$master eq $gradient_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power 6e-3
    } elseif {[string match ICG* $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1e-6
    }
}
report_power > $stage_dir/power.rpt
report_power -highest_power_instances 12 >> $stage_dir/power.rpt

# the cluster feeds the block along its M8 straps
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set sources $stage_dir/$net.sources
    set file [open $sources w]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {int(5.4 * $dbu)}]} {
                puts $file [format "%.3f, %.3f, 1.6, %s" [expr {double($x) / $dbu}] $y [expr {$net eq "VDD" ? 0.7 : 0}]]
            }
        }
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0}]
    analyze_power_grid -net $net -vsrc $sources -voltage_file $stage_dir/$net.voltage.csv
}
