source flow/settings.tcl
set stage_dir $flow_dir/11_fill
file mkdir $stage_dir

read_db $flow_dir/10_detail_route/$design.odb

# decap cells where they fit, plain fillers in the gaps left; each threshold flavour has its own,
# so that a gap takes the implant of the cells beside it
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# every site of every row taken, so that each n-well reaches a tap
set block [ord::get_db_block]
set taken {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER"} { incr fill }
    set box [$inst getBBox]
    dict incr taken [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set empty 0
dict for {y length} $width {
    if {![dict exists $taken $y] || [dict get $taken $y] != $length} { incr empty }
}

# the decap cells hold M1 shapes of their own, so the routes are checked again beside them
drt::check_drc -output_file $stage_dir/drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $stage_dir/drc.rpt]]]]
close $file

set report [open $stage_dir/fill.rpt w]
puts $report "fill cells $fill, row lines [dict size $width], not filled $empty, router violations $violations"
close $report
if {$empty} { error "$empty row lines are not filled" }

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
