# steps where the layout tool does more than OpenROAD's commands; the flow calls these procs,
# and a flow on OpenROAD itself would give them plain clock_tree_synthesis, and extraction,
# repair_timing and an incremental route in place of the repair on routed wires

# the tool's tree builder spends skew on timing unless it is bounded
proc build_clock_tree {options max_skew} {
    clock_tree_synthesis {*}$options -max_skew $max_skew
}

# repair on extracted wires, each round routed again and taken back if it loses
proc repair_routed {setup_margin hold_margin route_options rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_options -extract_args [list -ext_model_file $rules]
}
