source /opt/signoff/sdc.tcl

# core clock, 1149.4 ps for the first revision; the second revision's ECO and sign-off
# give its period in CORE_PERIOD_PS
set core_period 1149.4
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb clock
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# scan off: shift enable and the reset bypass held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram views are typical only, so their delays carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# north edge, attention unit
set north_in [get_ports {n_qry_valid n_qry_data[*] n_qry_last n_sgr_ready}]
set north_out [get_ports {n_qry_ready n_sgr_valid n_sgr_data[*] n_sgr_last}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $north_out
set_output_delay {*}$outside -min 0 $north_out

# south edge, l2 slice
set south_in [get_ports {s_val_valid s_val_data[*] s_val_last s_drn_ready}]
set south_out [get_ports {s_val_ready s_drn_valid s_drn_data[*] s_drn_last}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $south_out
set_output_delay {*}$outside -min 0 $south_out

# core reset and the core scan chains
set core_in_names core_rst_n
set core_out_names {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_in_names "scan_in\[$chain\]"
    lappend core_out_names "scan_out\[$chain\]"
}
set core_in [get_ports $core_in_names]
set core_out [get_ports $core_out_names]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $core_out
set_output_delay {*}$outside -min 0 $core_out

# apb, its reset and scan chain 0
set apb_in [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[0]}]
set apb_out [get_ports {apb_pready apb_prdata[*] apb_pslverr scan_out[0]}]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max [expr {0.50 * $apb_period}] $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max [expr {0.50 * $apb_period}] $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# test controls
# they reach both domains but are timed against the core clock alone, since each mode holds them still
set test_in [get_ports {scan_en test_mode}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $test_in
set_input_delay {*}$outside -min 0 $test_in

# apb to core crossings
# the clocks are asynchronous: request and acknowledge pass two-flop synchronizers and the
# configuration and counter words are held stable by the handshake, so every crossing keeps
# a bound of one core period and loses only its hold check
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core to apb crossings
# the same handshakes in the other direction, with the reset and sweep state on its own synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
