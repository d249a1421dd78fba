source flow/settings.tcl

# SPARE_STAGE and SPARE_PITCH serve the bad case of the reach check. The start, the period and the
# reach rule are settings of each revision: the 900s spares go onto the 900f layout at 900 MHz, and a
# revision of its own (REVISION, set by its sub-make) names its start in SPARE_START, keeps its period,
# and may hold each kind of spare to a reach (SPARE_KIND_REACH) on a grid laid for a cluster reach
# of SPARE_CLUSTER_REACH
set stage spare
if {[info exists ::env(SPARE_STAGE)]} { set stage $::env(SPARE_STAGE) }
set stage_dir $flow_dir/15_$stage
set start_dir $flow_dir/14_feco
if {[info exists ::env(SPARE_START)]} { set start_dir $flow_dir/$::env(SPARE_START) }
set chains_in $start_dir/chains.txt
if {[info exists ::env(SPARE_CHAINS)]} { set chains_in $flow_dir/$::env(SPARE_CHAINS)/chains.txt }
file mkdir $stage_dir

if {![info exists ::env(REVISION)]} { set ::env(CORE_PERIOD_PS) 1111.1 }
read_db $start_dir/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# standard cells with their masters and places, fill and taps aside; the macros are fixed
proc write_instances {path} {
    set file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        lassign [$inst getLocation] x y
        puts $file "[$inst getName] [$master getName] $x $y"
    }
    close $file
}

read_spef $start_dir/$design.spef
set figures [open $stage_dir/figures.rpt w]
proc put_figures {file when} {
    puts $file [format "%s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ss %.1f hold_wns_ff %.1f" $when \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
put_figures $figures before
write_instances $stage_dir/instances_before.txt

# registers of the design, at their centers
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend registers [list [get_full_name $cell] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {![llength $registers]} { error "no registers found in $start_dir/$design.odb" }

# placed cells stay where they are
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_route -start_incremental

# row lines and their stretches of abutting rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set stretches {}
foreach y [lsort -integer [dict keys $segments]] {
    set merged {}
    foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
        lassign $segment left right
        if {[llength $merged] && [lindex $merged end 1] == $left} {
            lset merged end 1 $right
        } else {
            lappend merged [list $left $right]
        }
    }
    dict set stretches $y $merged
}
set lines [dict keys $stretches]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr {[$core xMax] - $core_left}]

# band of full rows above the macros
set band_line [lindex $lines end]
foreach y [lreverse $lines] {
    if {[dict get $stretches $y] ne [list [list $core_left [$core xMax]]]} break
    set band_line $y
}
set half_row [expr {$row_height / 2}]
set bottom [expr {[lindex $lines 0] + $half_row}]
set band [expr {$band_line + $half_row}]
set top [expr {[lindex $lines end] + $half_row}]

# the grid is laid out for 1 um under the limit, which is kept for the spread of a cluster's cells.
# A column at the middle of a stretch w wide with clusters q apart reaches w/2 + q/2, so the widest
# channel bounds q, and a staggered lattice of pitch p reaches (q + p/2) / 2
set spare_reach 20.0
if {[info exists ::env(SPARE_CLUSTER_REACH)]} { set spare_reach $::env(SPARE_CLUSTER_REACH) }
set kind_reach ""
if {[info exists ::env(SPARE_KIND_REACH)]} { set kind_reach $::env(SPARE_KIND_REACH) }
set grid_reach [expr {($spare_reach - 1.0) * $dbu}]
set channel 0
foreach y $lines {
    if {$y >= $band_line} break
    foreach stretch [dict get $stretches $y] {
        set width [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
        if {$width < 2 * $grid_reach} { set channel [expr {max($channel, $width)}] }
    }
}
set spacing [expr {2 * $grid_reach - $channel}]
set lower_rows [expr {int(ceil(($band - $bottom) / $spacing + 0.5))}]
set lower_spacing [expr {($band - $bottom) / ($lower_rows - 0.5)}]
set band_rows [expr {int(ceil(($top - $band) / $spacing))}]
set band_spacing [expr {($top - $band) / $band_rows}]
set spacing [expr {max($lower_spacing, $band_spacing)}]
set pitch [expr {$core_width / ceil($core_width / (2 * (2 * $grid_reach - $spacing)))}]
if {[info exists ::env(SPARE_PITCH)]} { set pitch [expr {$::env(SPARE_PITCH) * $dbu}] }
set single [expr {2 * $grid_reach - $spacing}]
set inset [expr {1.0 * $dbu}]

# grid points: the lower rows start at the core's bottom and stop half a spacing short of the band,
# so that a channel's last cluster reaches its top. Alternate rows are offset by half a pitch
set grid_rows {}
for {set row 0} {$row < $lower_rows} {incr row} { lappend grid_rows [expr {$bottom + $row * $lower_spacing}] }
for {set row 0} {$row <= $band_rows} {incr row} { lappend grid_rows [expr {$band + $row * $band_spacing}] }
set points {}
set row 0
foreach y $grid_rows {
    set line [lindex $lines 0]
    foreach candidate $lines {
        if {abs($candidate + $half_row - $y) < abs($line + $half_row - $y)} { set line $candidate }
    }
    set y [expr {$line + $half_row}]
    set offset [expr {$row % 2 ? $pitch / 2 : 0}]
    incr row
    foreach stretch [dict get $stretches $line] {
        lassign $stretch left right
        if {$right - $left <= $single} {
            lappend points [list [expr {($left + $right) / 2.0}] $y]
            continue
        }
        set xs {}
        for {set x [expr {$core_left + $offset}]} {$x <= $right - $inset} {set x [expr {$x + $pitch}]} {
            if {$x >= $left + $inset} { lappend xs $x }
        }
        if {![llength $xs] || [lindex $xs 0] - $left > $pitch / 2} { set xs [linsert $xs 0 [expr {$left + $inset}]] }
        if {$right - [lindex $xs end] > $pitch / 2} { lappend xs [expr {$right - $inset}] }
        foreach x $xs { lappend points [list $x $y] }
    }
}

# sites taken on each row line once the fillers are gone
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# free stretches of a line within a window, as {left right} in order
proc free_sites {line low high} {
    set free {}
    set cells [lsort -integer -index 0 [expr {[dict exists $::taken $line] ? [dict get $::taken $line] : {}}]]
    foreach stretch [dict get $::stretches $line] {
        set left [expr {max([lindex $stretch 0], $low)}]
        set right [expr {min([lindex $stretch 1], $high)}]
        foreach cell $cells {
            lassign $cell cell_left cell_right
            if {$cell_right <= $left} continue
            if {$cell_left >= $right} break
            if {$cell_left > $left} { lappend free [list $left $cell_left] }
            set left $cell_right
        }
        if {$right > $left} { lappend free [list $left $right] }
    }
    return $free
}

# cells of a cluster, widest first so that the flops sit nearest the point, with the tie of each input.
# A flop never clocks and stays out of scan, and a gate input waits at the level that lets a single
# rewired input through, which makes the aoi a nand and the oai a nor of their A pins
set cluster_cells {
    flop_0 SDFHx1 {CLK lo D lo SI lo SE lo}
    flop_1 SDFHx1 {CLK lo D lo SI lo SE lo}
    xor XOR2x1 {A lo B lo}
    buf_0 BUFx6f {A lo}
    buf_1 BUFx6f {A lo}
    aoi AOI22x1 {A1 hi A2 hi B1 lo B2 lo}
    oai OAI22x1 {A1 lo A2 lo B1 hi B2 hi}
    nand_0 NAND2x1 {A hi B hi}
    nand_1 NAND2x1 {A hi B hi}
    nor_0 NOR2x1 {A lo B lo}
    nor_1 NOR2x1 {A lo B lo}
    inv_0 INVx1 {A lo}
    inv_1 INVx1 {A lo}
    tielo TIELOx1 {}
    tiehi TIEHIx1 {}
}

# the free sites of the lines within ROWS of a point and 8 um of it either way, added to NEAR
proc near_sites {near point_x point_y rows} {
    set window [expr {8 * $::dbu}]
    foreach line $::lines {
        if {![dict exists $near $line] && abs($line + $::half_row - $point_y) <= $rows * $::row_height} {
            dict set near $line [free_sites $line [expr {int($point_x - $window)}] [expr {int($point_x + $window)}]]
        }
    }
    return $near
}

# each cell on the free sites nearest its grid point, searched ten rows either side at first and
# wider where the rows are full, as in the register file's column
set spares {}
set cluster 0
foreach point $points {
    lassign $point point_x point_y
    set name [format spare_%03d $cluster]
    set rows 10
    set near [near_sites {} $point_x $point_y $rows]
    set lo [odb::dbNet_create $block ${name}_lo]
    set hi [odb::dbNet_create $block ${name}_hi]
    foreach {kind master pins} $cluster_cells {
        set master [$db findMaster ${master}_ASAP7_75t_R]
        set width [$master getWidth]
        set best {}
        while {![llength $best]} {
            dict for {line free} $near {
                set y_cost [expr {abs($line + $half_row - $point_y)}]
                foreach gap $free {
                    lassign $gap left right
                    if {$right - $left < $width} continue
                    set x [expr {$core_left + round(($point_x - $width / 2.0 - $core_left) / $site_width) * $site_width}]
                    set x [expr {min(max($x, $left), $right - $width)}]
                    set cost [expr {abs($x + $width / 2.0 - $point_x) + $y_cost}]
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $line $x $gap] }
                }
            }
            if {[llength $best]} break
            if {$rows >= 40} { error "no free sites for ${name}_$kind near [microns $point_x] [microns $point_y]" }
            incr rows 10
            set near [near_sites $near $point_x $point_y $rows]
        }
        lassign $best cost line x gap
        lassign $gap left right
        set pieces {}
        if {$x > $left} { lappend pieces [list $left $x] }
        if {$right > $x + $width} { lappend pieces [list [expr {$x + $width}] $right] }
        set free [dict get $near $line]
        set index [lsearch -exact $free $gap]
        dict set near $line [lreplace $free $index $index {*}$pieces]
        dict lappend taken $line [list $x [expr {$x + $width}]]

        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient [dict get $orients $line]
        $inst setLocation $x $line
        $inst setPlacementStatus PLACED
        foreach {pin tie} $pins { [$inst findITerm $pin] connect [set $tie] }
        lappend spares $inst
    }
    [[$block findInst ${name}_tielo] findITerm L] connect $lo
    [[$block findInst ${name}_tiehi] findITerm H] connect $hi
    incr cluster
}
puts "spare: [llength $points] clusters, [llength $spares] cells"

# legalized with every other cell locked, then held by dont_touch against later repair
detailed_placement
check_placement
foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
    }
}

# reach: the largest distance from a register to the nearest of the targets, and that register
proc reach {targets} {
    set worst -1
    set farthest ""
    foreach register $::registers {
        lassign $register name register_x register_y
        set best Inf
        foreach {x y} $targets {
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$distance < $best} { set best $distance }
        }
        if {$best > $worst} {
            set worst $best
            set farthest $name
        }
    }
    list [microns $worst] $farthest
}

# spare cells by kind, and each cluster at the mean of its cells
set kinds {flop nand nor inv buf aoi oai xor tielo tiehi}
set centers {}
set clusters {}
foreach inst $spares {
    regexp {^spare_(\d+)_([a-z]+)} [$inst getName] -> number kind
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict lappend centers $kind $x $y
    dict lappend clusters $number [list $x $y]
    dict set masters $kind [[$inst getMaster] getName]
}
set cluster_centers {}
dict for {number cells} $clusters {
    lappend cluster_centers [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}] \
        [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
}
set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} { incr cells }
}

# spares report
set report [open $stage_dir/spares.rpt w]
puts $report [format "%d spare clusters of %d cells, %d in all, %.2f%% of the %d standard cells" \
    [dict size $clusters] [expr {[llength $spares] / [dict size $clusters]}] [llength $spares] \
    [expr {100.0 * [llength $spares] / $cells}] $cells]
puts $report [format "grid: %d rows %.2f um apart from the core's bottom, and %d rows %.2f um apart from the full rows at %.3f um" \
    $lower_rows [microns $lower_spacing] [expr {$band_rows + 1}] [microns $band_spacing] [microns $band]]
puts $report [format "      lattice pitch %.2f um, one column in stretches up to %.2f um wide, widest channel %.3f um" \
    [microns $pitch] [microns $single] [microns $channel]]
puts $report ""
puts $report [format "%-6s %-22s %6s" kind master cells]
foreach kind $kinds {
    puts $report [format "%-6s %-22s %6d" $kind [dict get $masters $kind] [expr {[llength [dict get $centers $kind]] / 2}]]
}
puts $report ""
puts $report [format "reach from the %d registers, Manhattan from cell center to the nearest, limit %.1f um to a cluster" \
    [llength $registers] $spare_reach]
if {$kind_reach ne ""} {
    puts $report [format "and %.1f um to the nearest spare of each kind" $kind_reach]
}
puts $report [format "%-8s %9s  %s" to reach_um register]
lassign [reach $cluster_centers] cluster_reach farthest
puts $report [format "%-8s %9.2f  %s" cluster $cluster_reach $farthest]
# the ties join the table where each kind is held to a reach
set kind_misses {}
set reach_kinds [expr {$kind_reach ne "" ? $kinds : [lrange $kinds 0 end-2]}]
foreach kind $reach_kinds {
    lassign [reach [dict get $centers $kind]] reach_um register
    puts $report [format "%-8s %9.2f  %s" $kind $reach_um $register]
    if {$kind_reach ne "" && $reach_um > $kind_reach} { lappend kind_misses [format "%s %.2f um" $kind $reach_um] }
}
close $report
if {$cluster_reach > $spare_reach} {
    error [format "a register lies %.2f um from the nearest spare cluster, over %.1f um" $cluster_reach $spare_reach]
}
if {[llength $kind_misses]} {
    error [format "a register lies beyond %.1f um from the nearest spare of a kind: %s" $kind_reach [join $kind_misses ", "]]
}

# only the tie nets are new, and no placed cell moved
set route_options {-top_routing_layer M7 -or_seed 1}
global_route -end_incremental
detailed_route {*}$route_options -output_drc $stage_dir/route_drc.rpt
foreach inst $locked { $inst setPlacementStatus PLACED }

# fill again, with the same cells as the fill stage
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# router check
drt::check_drc -output_file $stage_dir/drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $stage_dir/drc.rpt]]]]
close $file
if {$violations > 0} { error "the spare stage leaves $violations router violations" }

# database, netlist and parasitics
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    $master getName
}]]
write_verilog -remove_cells $physical $stage_dir/$design.v
write_instances $stage_dir/instances_after.txt
file copy -force $chains_in $stage_dir/chains.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
put_figures $figures after
close $figures
report_stage $stage_dir
set report [open $stage_dir/timing.rpt a]
puts $report "router violations $violations"
close $report
source flow/clock_report.tcl
