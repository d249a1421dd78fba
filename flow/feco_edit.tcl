# netlist change of the 900f revision, derived by hand from the patch in eco/: read-and-clear
# counters and the new identifier. Each changed register gets a gate in front of its data pin,
# so that its old cone stays as it is; only the counter index is rebuilt, since it is no longer reset.
# Register values are the flops' D, and QN is their inverse.

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set removed {}
set touched {}
set renamed {}

proc instance {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
}

# an input port's signal, after its port buffer
proc port_signal {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

# a new gate beside NEAR: PINS pairs input pins with nets, and its output drives a new net named after it
proc gate {master name near pins} {
    set cell [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
    if {$cell eq "NULL"} { error "cannot create $name" }
    foreach {pin net} $pins {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect $net
    }
    set output [odb::dbNet_create $::block ${name}_y]
    [$cell findITerm Y] connect $output
    $cell setLocation {*}[$near getLocation]
    $cell setPlacementStatus PLACED
    lappend ::added $name
    return $output
}

# a gate between a flop's data pin and the net that fed it, whose pin A (or A1) takes the old net
proc gate_data {flop master name pins} {
    set inst [instance $flop]
    set d [$inst findITerm D]
    set old [$d getNet]
    set first [expr {[string match AO* $master] ? "A1" : "A"}]
    $d disconnect
    set new [gate $master $name $inst [concat $first $old $pins]]
    $d connect $new
    return $old
}

# a net that nothing reads any more loses its driver too, back to the first cell that has other loads
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
        set name [$input getName]
        remove_dangling $input
        lappend ::touched $name
    }
}

# apb side: a counter read of either kind, a read-and-clear and an identifier read start this cycle
set regs_anchor [instance {u_regs.pready_reg$_SDFFE_PP0P_}]
foreach bit {2 3 4 5 6 7 8 9 10 11} { set address($bit) [port_signal "apb_paddr\[$bit\]"] }
set not_reset [gate BUFx2 feco_apb_running [instance {u_apb_reset.rst$_DFF_P_}] [list A [pin_net {u_apb_reset.rst$_DFF_P_} QN]]]
set not_ready [pin_net {u_regs.pready_reg$_SDFFE_PP0P_} QN]
set not_waiting [pin_net {u_regs.waiting$_SDFFE_PP0P_} QN]
set not_busy [pin_net {u_regs.u_busy_sync.q$_DFF_P_} QN]
set not_write [gate INVx1 feco_apb_read $regs_anchor [list A [port_signal apb_pwrite]]]
set start [gate AND5x1 feco_apb_start $regs_anchor [list A $not_reset B [port_signal apb_psel] \
    C $not_ready D $not_waiting E $not_write]]
set high_zero [gate NOR3x1 feco_apb_high_zero $regs_anchor [list A $address(11) B $address(10) C $address(9)]]
set middle_zero [gate NOR2x1 feco_apb_middle_zero $regs_anchor [list A $address(6) B $address(5)]]
set counter_read [gate AND5x1 feco_apb_counter_read $regs_anchor [list A $start B $not_busy C $high_zero \
    D $middle_zero E $address(8)]]
set clear_read [gate AND2x2 feco_apb_clear_read $regs_anchor [list A $counter_read B $address(7)]]
set not_clear_read [gate NAND2x1 feco_apb_not_clear_read $regs_anchor [list A $counter_read B $address(7)]]
set low_zero [gate NOR3x1 feco_apb_low_zero $regs_anchor [list A $address(8) B $address(7) C $address(4)]]
set bottom_zero [gate NOR2x1 feco_apb_bottom_zero $regs_anchor [list A $address(3) B $address(2)]]
set id_read [gate AND5x1 feco_apb_id_read $regs_anchor [list A $start B $high_zero C $middle_zero \
    D $low_zero E $bottom_zero]]
set not_id_read [gate INVx1 feco_apb_not_id_read $regs_anchor [list A $id_read]]

# a read-and-clear waits for the core as a counter read does, where it used to end with an error;
# that error path gave pready 1, pslverr 1 and prdata 0
gate_data {u_regs.pready_reg$_SDFFE_PP0P_} AND2x2 feco_pready_reg [list B $not_clear_read]
gate_data {u_regs.waiting$_SDFFE_PP0P_} OR2x2 feco_waiting [list B $clear_read]
set held [gate NOR2x1 feco_pslverr_held [instance {u_regs.pslverr$_SDFFE_PP0P_}] \
    [list A [pin_net {u_regs.pslverr$_SDFFE_PP0P_} QN] B $not_clear_read]]
gate_data {u_regs.pslverr$_SDFFE_PP0P_} AO21x1 feco_pslverr [list A2 $not_clear_read B $held]
for {set bit 0} {$bit < 32} {incr bit} {
    set flop "u_regs.prdata\[$bit\]\$_SDFFE_PP0P_"
    set held [gate NOR2x1 feco_prdata_held_$bit [instance $flop] [list A [pin_net $flop QN] B $not_clear_read]]
    switch $bit {
        0 { gate_data $flop AO21x1 feco_prdata_$bit [list A2 $not_id_read B $held] }
        1 { gate_data $flop OR3x1 feco_prdata_$bit [list B $id_read C $held] }
        default { gate_data $flop OR2x2 feco_prdata_$bit [list B $held] }
    }
}

# the index and the new clear flag load at the start of a counter read, with no reset
set clock [pin_net "u_regs.count_index\[0\]\$_SDFFE_PP0P_" CLK]
set flag [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] {u_regs.count_clear$_DFFE_PP_}]
[$flag findITerm CLK] connect $clock
set not_flag [odb::dbNet_create $block feco_count_clear_n]
[$flag findITerm QN] connect $not_flag
$flag setLocation {*}[[instance "u_regs.count_index\[0\]\$_SDFFE_PP0P_"] getLocation]
$flag setPlacementStatus PLACED
lappend added [$flag getName]
set index_flops {}
foreach bit {0 1 2} {
    set flop "u_regs.count_index\[$bit\]\$_SDFFE_PP0P_"
    lappend index_flops $flop
    set not_index($bit) [pin_net $flop QN]
    set old [[[instance $flop] findITerm D] getNet]
    set held [gate NOR2x1 feco_count_index_held_$bit [instance $flop] [list A $counter_read B $not_index($bit)]]
    [[instance $flop] findITerm D] disconnect
    gate AO21x1 feco_count_index_$bit [instance $flop] [list A1 $counter_read A2 $address([expr {$bit + 2}]) B $held]
    [[instance $flop] findITerm D] connect [$block findNet feco_count_index_${bit}_y]
    remove_dangling $old

    # a register of another kind now, named as synthesis of the patched rtl names it
    set old_name [[instance $flop] getName]
    set new_name [string map {$_SDFFE_PP0P_ $_DFFE_PP_} $old_name]
    [instance $flop] rename $new_name
    lappend renamed $old_name $new_name
}
set held [gate NOR2x1 feco_count_clear_held $flag [list A $counter_read B $not_flag]]
gate AO21x1 feco_count_clear $flag [list A1 $counter_read A2 $address(7) B $held]
[$flag findITerm D] connect [$block findNet feco_count_clear_y]

# core side: the clear is taken with the snapshot, in the first cycle that sees the request
set sync_anchor [instance {u_cnt_sync.count_ack$_DFFE_PP_}]
set flag_copy [gate BUFx2 feco_count_clear_copy $flag [list A $not_flag]]
set core_running [gate BUFx2 feco_core_running [instance {u_core_reset.rst$_DFF_P_}] \
    [list A [pin_net {u_core_reset.rst$_DFF_P_} QN]]]
set request_flag [gate NOR2x1 feco_clear_request $sync_anchor \
    [list A [pin_net {u_cnt_sync.u_request_sync.q$_DFF_P_} QN] B $flag_copy]]
set not_clear [gate NAND3x1 feco_clear_n $sync_anchor [list A $request_flag \
    B [pin_net {u_cnt_sync.count_ack$_DFFE_PP_} QN] C $core_running]]
foreach bit {0 1 2} {
    set index_flop [instance "u_regs.count_index\[$bit\]\$_DFFE_PP_"]
    set index_signal($bit) [gate INVx1 feco_clear_index_$bit $index_flop [list A $not_index($bit)]]
    set not_index_signal($bit) [gate INVx1 feco_clear_not_index_$bit $index_flop [list A $index_signal($bit)]]
}

# each counter clears to its event of the cycle: the upper bits drop, and bit 0 takes
# d xor count, which is the event outside a reset
set counters {
    u_sample_out.count_samples u_sample_out.count_queries u_window_ctl.count_windows
    u_sample_out.count_out_of_window u_sample_out.count_invalid u_value_load.load_errors
    u_query_in.query_errors u_drain.count_drains
}
set counter 0
foreach name $counters {
    set bit0 "$name\[0\]\$_DFFE_PP_"
    set pins [list A $not_clear]
    foreach bit {0 1 2} pin {B C D} {
        lappend pins $pin [expr {($counter >> $bit) & 1 ? $not_index_signal($bit) : $index_signal($bit)}]
    }
    set not_counter_clear [gate OR4x1 feco_counter_clear_n_$counter [instance $bit0] $pins]
    for {set bit 1} {$bit < 32} {incr bit} {
        gate_data "$name\[$bit\]\$_DFFE_PP_" AND2x2 feco_counter_${counter}_$bit [list B $not_counter_clear]
    }
    set restart [gate NOR2x1 feco_counter_${counter}_restart [instance $bit0] \
        [list A $not_counter_clear B [pin_net $bit0 QN]]]
    gate_data $bit0 XOR2x1 feco_counter_${counter}_0 [list B $restart]
    incr counter
}

puts "feco: [llength $added] cells added, [llength $removed] removed: $removed; renamed: $renamed"
