set die_width 404.676
set die_height 134.892
set macro_halo 0
set signal_layers M2-M9
set clock_layers M4-M8
set scan_chains 12
