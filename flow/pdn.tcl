source flow/settings.tcl
set stage_dir $flow_dir/3_pdn
file mkdir $stage_dir

read_db $flow_dir/2_floorplan/$design.odb

# core grid, released (unset) or with pairs of straps in the macro channels
set core_grid ""
if {[info exists ::env(CORE_GRID)]} { set core_grid $::env(CORE_GRID) }
if {$core_grid eq "channels"} {
    source flow/channel_straps.tcl
} elseif {$core_grid ne ""} {
    error "CORE_GRID must be unset or channels, not $core_grid"
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rows and the core mesh, with the block's supply pins on the M8 straps
define_pdn_grid -name core -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {$core_grid eq "channels"} {
    add_channel_straps
} else {
    add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 10.8 -offset 0.3
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V7 cuts closer than the via spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}

# srams: M5 straps across their M4 rails, joined to the M6 mesh above
define_pdn_grid -name srams -macro -cells [list $value_master $gradient_master] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
if {$core_grid eq "channels"} { report_channel_straps 2 }

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
