# the ECO round's repair on extracted wires: one round of repair and routing, taken back if it loses.
# it pads no hold end that meets the margin, rebuilds no logic, moves no placed cell and leaves the
# clock tree as it stands, so that only failing ends get new or resized cells. The layout is filled
# already, so no share of the period is kept for fill
proc repair_routed_eco {setup_margin hold_margin route_options rules {pad_hold 1}} {
    repair_routed_timing -rounds 1 -fill_share 0 -setup_margin $setup_margin -hold_margin $hold_margin \
        {*}[expr {$pad_hold ? {} : {-skip_hold}}] \
        -repair_args {-skip_remap -skip_cell_moves -skip_last_gasp} \
        -hold_args {-hold_missed_only -skip_cell_moves} \
        -route_args $route_options -extract_args [list -ext_model_file $rules]
}
