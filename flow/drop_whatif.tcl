# What-if of the static drop with the core M5 straps at another offset, on a copy of a built
# layout in memory; nothing is written back to the stage. The core grid is ripped up and made
# again with the power grid stage's own definitions (flow/pdn.tcl), the M5 offset and pitch alone
# taken from WHATIF_M5_OFFSET and WHATIF_M5_PITCH, and both nets are solved with the power of each instance from
# WHATIF_POWER (instance and watts per line, tab separated: the sign-off's per-instance power
# with the configuration's added macro power), fed at the block's M8 pins.
#
# FLOW_DIR, WHATIF_STAGE: the layout; WHATIF_M5_OFFSET: um; WHATIF_M5_PITCH: um, 10.8 unless
# given; WHATIF_OUT: folder for
# VDD.voltage.csv and VSS.voltage.csv. Run once at the stage's own offset (0.3) and once at
# another, and compare the two: the difference is the what-if's answer, not either figure alone.
source flow/settings.tcl
set_thread_count 4
set stage $::env(WHATIF_STAGE)
# WHATIF_GRID=channels builds the grid stage's channel grid (CORE_GRID=channels) and takes no offset or pitch
set grid uniform
if {[info exists ::env(WHATIF_GRID)]} { set grid $::env(WHATIF_GRID) }
if {$grid ni {uniform channels}} { error "WHATIF_GRID must be uniform or channels, not $grid" }
if {$grid eq "uniform"} { set offset $::env(WHATIF_M5_OFFSET) }
# the M5 pitch of each net's pair of straps, 10.8 um in the stage
set pitch 10.8
if {[info exists ::env(WHATIF_M5_PITCH)]} { set pitch $::env(WHATIF_M5_PITCH) }
set out $::env(WHATIF_OUT)
file mkdir $out

read_db $flow_dir/$stage/$design.odb
foreach vt {RVT LVT SLVT} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
source flow/channel_straps.tcl

# the grid again, as flow/pdn.tcl defines it, with the M5 offset of the what-if
pdngen -ripup
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {$grid eq "channels"} {
    add_channel_straps
} else {
    add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
define_pdn_grid -name srams -macro -cells [list $value_master $gradient_master] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen
report_channel_straps 0

# the M5 straps' centres, for the record
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box getDY] > 40 * $dbu} { lappend xs [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] }
        }
    }
    puts "whatif: $net M5 straps longer than 40 um: [llength [lsort -unique -real $xs]] at x [lsort -unique -real $xs]"
}

# every instance's power, then both nets
set file [open $::env(WHATIF_POWER)]
set count 0
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name watts
    set inst [$block findInst $name]
    if {$inst eq "" || $watts <= 0} continue
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
}
close $file
puts "whatif: power set on $count instances"
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0}]
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}

# worst cell terminal of each net per channel, in the rows above the macros and over all
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ {}} [$inst getName]] }
}
set rows_bottom 0
foreach column $macro_columns { set rows_bottom [expr {max($rows_bottom, ([lindex $column 3] + $halo) / double($dbu))}] }
foreach net {VDD VSS} {
    set file [open $out/$net.voltage.csv]
    gets $file
    set worst(all) {0 - 0 0}
    set worst(above) {0 - 0 0}
    foreach channel $channels { set worst($channel) {0 - 0 0} }
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {[string map {\\ {}} $name] in $macros} continue
        set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
        set places all
        if {$y >= $rows_bottom} { lappend places above }
        foreach channel $channels {
            if {$y < $rows_bottom && $x * $dbu >= [lindex $channel 0] && $x * $dbu <= [lindex $channel 1]} {
                lappend places $channel
            }
        }
        foreach place $places {
            if {$drop > [lindex $worst($place) 0]} { set worst($place) [list $drop $name $x $y] }
        }
    }
    close $file
    foreach place [concat $channels above all] {
        lassign $worst($place) drop name x y
        if {$place eq "all"} {
            set where "worst cell"
        } elseif {$place eq "above"} {
            set where "rows above the macros, worst cell"
        } else {
            set where [format "channel x %.2f to %.2f um, worst cell" \
                [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
        }
        puts [format "whatif: %s %s drop %.2f mV (%.2f%%) at %s (%.2f, %.2f)" $where $net \
            [expr {$drop * 1e3}] [expr {$drop / 0.007}] $name $x $y]
    }
}
puts "whatif: done"
