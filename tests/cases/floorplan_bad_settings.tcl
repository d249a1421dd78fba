set start_utilization 0.60
set die_aspect 3.0
set macro_halo 0
set signal_layers M2-M9
set clock_layers M4-M8
set scan_chains 12
