# every cell of the layout with its supplies, fill, decap and taps included; the stage's own netlist leaves those out
read_db $env(HANDOFF_DB)
write_verilog -include_pwr_gnd $env(HANDOFF_NETLIST)
