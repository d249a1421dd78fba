source flow/settings.tcl
set stage_dir $flow_dir/12_final
file mkdir $stage_dir

read_db $flow_dir/11_fill/$design.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

# layout and netlist first, since extraction drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    $master getName
}]]
write_verilog -remove_cells $physical $stage_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage $stage_dir
if {[slvt_share] > $slvt_limit} { error [format "slvt takes %.1f%% of the cells, over %d%%" [slvt_share] $slvt_limit] }
source flow/clock_report.tcl
