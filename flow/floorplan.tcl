source flow/settings.tcl
set stage_dir $flow_dir/2_floorplan
file mkdir $stage_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $flow_dir/1_synth/$design.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    foreach {pattern twin} $scan_twins {
        if {[regsub -- "^$pattern\$" [$master getName] $twin twin_name]} {
            set master [$db findMaster $twin_name]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# lanes, each a gradient macro and the two value macros that share most of its name
proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} { incr length }
    string range $a 0 [expr {$length - 1}]
}
set value_macros {}
set gradient_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch [[$inst getMaster] getName] \
        $value_master { lappend value_macros $inst } \
        $gradient_master { lappend gradient_macros $inst }
}
if {[llength $value_macros] != 8 || [llength $gradient_macros] != 4} {
    error "expected 8 $value_master and 4 $gradient_master, found [llength $value_macros] and [llength $gradient_macros]"
}
set lanes {}
foreach gradient $gradient_macros {
    set ranked [lsort -integer -decreasing -index 0 [lmap value $value_macros {
        list [string length [common_prefix [$gradient getName] [$value getName]]] $value
    }]]
    set values [list [lindex $ranked 0 1] [lindex $ranked 1 1]]
    if {[string compare [[lindex $values 0] getName] [[lindex $values 1] getName]] > 0} { set values [lreverse $values] }
    set prefix [common_prefix [$gradient getName] [[lindex $values 0] getName]]
    set prefix [string range $prefix 0 [string last . $prefix]]
    lappend lanes [dict create prefix $prefix gradient $gradient values $values]
}

# logic of each lane and of the register file, by name
set regs_area 0.0
set regs_cells {}
set lane_areas {0.0 0.0 0.0 0.0}
set lane_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[string match $regs_prefix* $name]} {
        set regs_area [expr {$regs_area + [master_area $master]}]
        lappend regs_cells $inst
        continue
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        if {[string first [dict get [lindex $lanes $lane] prefix] $name] == 0} {
            lset lane_areas $lane [expr {[lindex $lane_areas $lane] + [master_area $master]}]
            dict lappend lane_cells $lane $inst
        }
    }
}

# outline
foreach lib [$db getLibs] { if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break }
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} { error "core side $length um is not a whole number of $step um steps" }
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# strip columns
# every region is sized for the same cell density, the lanes counting the rows above their macros
set macro_width [microns [[[lindex $gradient_macros 0] getMaster] getWidth]]
set column_height [microns [[[lindex $gradient_macros 0] getMaster] getHeight]]
set density [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set lane_area [expr {[tcl::mathop::+ {*}$lane_areas] / 4}]
set upper_rows [expr {$core_height - $column_height - $macro_halo}]
set channel [expr {($lane_area / $density + 2 * $macro_halo * ($column_height + $macro_halo)
    - 2 * $macro_width * $upper_rows) / $core_height}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set west_width [expr {ceil($regs_area / $density / $core_height / $site_width) * $site_width}]
# a revision built again from synthesis keeps the columns of the floorplan report that it names
# (FLOORPLAN_COLUMNS: the 870 MHz layout's for the 1 GHz grade), so that its macros and pins stand
# where that layout has them
if {[info exists ::env(FLOORPLAN_COLUMNS)]} {
    set file [open $::env(FLOORPLAN_COLUMNS)]
    set text [read $file]
    close $file
    if {![regexp {west ([0-9.]+) um \(register file [0-9.]+ um2\), center [0-9.]+ um, lane [0-9.]+ um, channel ([0-9.]+) um} \
            $text -> west_width channel]} {
        error "$::env(FLOORPLAN_COLUMNS) gives no column widths"
    }
}
set lane_width [expr {2 * $macro_width + $channel}]
set center_width [expr {$core_width - $west_width - 4 * $lane_width}]

# macros, south edge flush, value columns mirrored to face their pins east into the channel
# the value macros of a column stand three M4 tracks apart: their obstructions count as wide metal,
# which needs 72 nm, and the lowest pin of the upper one lies 48 nm from its edge; at two tracks the
# sram grid drops its vias onto the lowest supply rail of the upper macro
set stack_gap [microns [expr {3 * [[[$db getTech] findLayer M4] getPitch]}]]
set lane_spans {}
set x [expr {$core_margin + $west_width}]
set y $core_margin
foreach lane $lanes index {0 1 2 3} {
    if {$index == 2} {
        set center_left $x
        set x [expr {$x + $center_width}]
    }
    foreach value [dict get $lane values] level {0 1} {
        place_macro -macro_name [$value getName] -orientation MY \
            -location [list $x [expr {$y + $level * ($column_height / 2 + $stack_gap)}]]
    }
    place_macro -macro_name [[dict get $lane gradient] getName] -orientation R0 \
        -location [list [expr {$x + $macro_width + $channel}] $y]
    lappend lane_spans [list $x [expr {$x + $lane_width}]]
    set x [expr {$x + $lane_width}]
}
set center_right [expr {$center_left + $center_width}]
foreach inst $macros { $inst setPlacementStatus FIRM }

# fences
# global placement draws lane logic toward the center, away from the macro pins that it serves,
# and the register file away from its pins, so each is held to its own columns while it runs
proc fence {name left right members} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($::core_margin * $::dbu)}] \
        [expr {round($right * $::dbu)}] [expr {round(($::core_margin + $::core_height) * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
}
fence registers $core_margin [expr {$core_margin + $west_width}] $regs_cells
foreach span $lane_spans index {0 1 2 3} {
    fence lane_$index {*}$span [dict get $lane_cells $index]
}

# pins
# north and south streams meet at the middle of the center, handshakes innermost;
# apb on the upper west edge, the core clock at mid-height, test below it
proc bus {name width {descending 0}} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    expr {$descending ? [lreverse $bits] : $bits}
}
set north [concat [bus n_qry_data 128] n_qry_last n_qry_valid n_qry_ready \
    n_sgr_ready n_sgr_valid n_sgr_last [bus n_sgr_data 128 1]]
set south [concat [bus s_val_data 128] s_val_last s_val_valid s_val_ready \
    s_drn_ready s_drn_valid s_drn_last [bus s_drn_data 128 1]]
set west_upper [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_pstrb 4] [bus apb_pprot 3] apb_pready apb_pslverr [bus apb_prdata 32]]
set west_middle {core_clk core_rst_n}
set west_lower [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]

# the pitch shrinks to fit the center, in whole tracks of M5
set track [microns [[[$db getTech] findLayer M5] getPitch]]
set room [expr {$center_width - 2 * $macro_halo}]
set pitch [expr {min($edge_pin_pitch, floor($room / ([llength $north] - 1) / $track) * $track)}]
if {$pitch < 2 * $track} { error "[llength $north] north pins do not fit the center of $center_width um" }
proc on_track {value layer axis} {
    set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
    lassign [$grid getGridPattern$axis 0] origin count step
    microns [expr {$origin + round(($value * $::dbu - $origin) / $step) * $step}]
}
set x [on_track [expr {($center_left + $center_right - ([llength $north] - 1) * $pitch) / 2}] M5 X]
foreach top $north bottom $south {
    place_pin -pin_name $top -layer M5 -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name $bottom -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set y [on_track [expr {$die_height - $core_margin - 2}] M4 Y]
foreach pin $west_upper {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $edge_pin_pitch}]
}
set y [on_track [expr {$die_height / 2}] M4 Y]
foreach pin $west_middle {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $edge_pin_pitch}]
}
set y [on_track [expr {$die_height / 2 - 4}] M4 Y]
foreach pin $west_lower {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $edge_pin_pitch}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts $report [format "cells %.1f um2 (scan twins), macros %.1f um2, start utilization %.2f%%, row density %.3f" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $density]
puts $report [format "north and south pin pitch %.3f um" $pitch]
puts $report [format "west %.3f um (register file %.1f um2), center %.3f um, lane %.3f um, channel %.3f um (lane logic %.1f um2)" \
    $west_width $regs_area $center_width $lane_width $channel $lane_area]
foreach lane $lanes index {0 1 2 3} {
    puts $report [format "lane %d %s %.1f um2" $index [dict get $lane prefix] [lindex $lane_areas $index]]
}
foreach inst $macros {
    lassign [$inst getLocation] x y
    puts $report [format "%-50s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns $x] [microns $y]]
}
close $report

# pin order for the neighbours, west to east on the long edges and north to south on the west edge
set pins [open $stage_dir/pins.rpt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $core_margin} {
        lappend rows [list west [expr {-$y}] $bterm $x $y]
    } elseif {$y > $die_height / 2} {
        lappend rows [list north $x $bterm $x $y]
    } else {
        lappend rows [list south $x $bterm $x $y]
    }
}
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge order bterm x y
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $pins [format "%-6s %-3s %9.3f %9.3f  %s" $edge $layer $x $y [$bterm getName]]
}
close $pins
