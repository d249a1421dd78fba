include = ["signoff/dab_engine.limits.toml", "signoff/dab_engine.common.toml"]
design = "build/feco/design.json"
name = "dab_engine-900f"

# the layout judged; a round's own database while the rounds run
[vars]
feco_stage = "14_feco"

# release 1.1: read-and-clear counters and a new identifier, patched into a copy of the release 1.0
# sources and made by a functional ECO on the routed 900 MHz layout
[files]
synth = "build/flow/1_synth_900f/dab_engine.v"
def = "build/flow/$feco_stage/dab_engine.def"
gds = "build/flow/$feco_stage/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]

[frozen]
start = "build/flow/12_final/dab_engine.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
# the counter index is no longer reset: its three flops stay in place under the name that synthesis
# of the patched rtl gives them, and their old data logic (three gates and two hold buffers) is
# removed; the new clear flag is a new sink of the apb clock tree
except = ["u_regs.count_index*", "u_regs._2136_", "u_regs._2138_", "u_regs._2140_", "hold16367", "hold16400",
    "u_regs.count_clear$_DFFE_PP_"]
reason = "the netlist change adds gates, buffers and the clear flag's flop in free space beside the logic they serve, renames the counter index flops in place, removes only their old data logic, and leaves every other cell, the ports and the clock tree as they are"

[[goal]]
figure = "period_ns"
max = 1.1111

# both ECOs together touch at most 4% of the 870 MHz instances, whose count is the final one less the
# added and plus the removed cells
[[goal]]
figure = "eco_share_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# the workload at the revision's own period, for power and drop
[power]
workload = "test=workload +period_ns=1.1111"

# read-and-clear: the clear flag and the counter index reach each counter's clear, beside the
# snapshot that the shared listing already covers
[[crossing]]
scheme = "qualified"
from = ["u_regs.count_clear", "u_regs.count_index"]
to = ["u_sample_out.count_samples", "u_sample_out.count_queries", "u_sample_out.count_out_of_window",
    "u_sample_out.count_invalid", "u_window_ctl.count_windows", "u_value_load.load_errors",
    "u_query_in.query_errors", "u_drain.count_drains"]
reason = "the flag and the index are set at the start of a counter read, before the request rises, and, with core_clk at 5 to 64 times apb_clk, held until the acknowledge returns; the core acts on them only in the first cycle in which its synchronized request is high and its acknowledge low, and an APB reset leaves both as they are"
