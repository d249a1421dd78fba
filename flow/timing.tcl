source tools/steps.tcl

# slow corner for setup, fast corner for hold, from the clock tree on
# the srams have a typical view alone, so both corners read it
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# slvt is left to timing repair, and never for flops, latches or clock gates; it is held to 20% of
# the cells, which leaves the ECO room under the specification's 25%
set slvt_limit 20
set slvt_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set_dont_use [concat $dont_use $slvt_dont_use]

# a revision may give hold repair the kit's delay buffers (HOLD_BUFFERS), which the weak sizes' rule
# leaves out, so that a long hold miss takes fewer cells
if {[info exists ::env(HOLD_BUFFERS)]} { unset_dont_use $::env(HOLD_BUFFERS) }

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    expr {100.0 * $slvt / $cells}
}

# constraints, read again once the tree stands so that port budgets follow it
# both sign-off modes hold scan_en and test_mode, so no path from them is timed there; left free here,
# they keep the shift paths timed, and their own paths are taken out so that repair spends nothing on them
proc read_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}

# repair margins
# setup keeps 20 ps in hand for the step to 900 MHz, which the ECO rounds take on this database
set setup_margin 20
set hold_margin 15
# a revision built from synthesis at another period brings its own (the 1 GHz grade's)
if {[info exists ::env(SETUP_MARGIN_PS)]} { set setup_margin $::env(SETUP_MARGIN_PS) }
if {[info exists ::env(HOLD_MARGIN_PS)]} { set hold_margin $::env(HOLD_MARGIN_PS) }

# slack at both corners, area, threshold mix and the worst paths of a stage
proc report_stage {stage_dir} {
    set block [ord::get_db_block]
    set report [open $stage_dir/timing.rpt w]
    foreach corner {slow fast} {
        puts $report [format "%-4s setup worst %8.1f ps  total %10.1f ps" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
        puts $report [format "%-4s hold  worst %8.1f ps  total %10.1f ps" $corner \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts $report [format "cells %d, cell area %.1f um2, slvt %.1f%% of cells (at most %d%%)" \
        $cells $area [slvt_share] $::slvt_limit]
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $stage_dir/paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $stage_dir/paths.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
}
