include = ["signoff/dab_engine.limits.toml", "signoff/dab_engine.common.toml"]
design = "build/feco/design.json"
name = "dab_engine-900s"

# the layout judged
[vars]
spare_stage = "15_spare"

# release 1.2: the 900f function and layout with spare cells added in free sites
[files]
synth = "build/flow/1_synth_900f/dab_engine.v"
def = "build/flow/$spare_stage/dab_engine.def"
gds = "build/flow/$spare_stage/dab_engine.gds"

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
# the functional ECO's exceptions, as in the 900f revision, and the spare flops, which the clock tree
# check counts as added flops although their clock pins are tied low
except = ["u_regs.count_index*", "u_regs._2136_", "u_regs._2138_", "u_regs._2140_", "hold16367", "hold16400",
    "u_regs.count_clear$_DFFE_PP_", "spare_*_flop_*"]
reason = "the 900f changes stand as in that revision (index flops renamed in place, their old data logic removed, the clear flag a new sink of the apb clock tree); the spares are added in free sites with every other cell in place, and the 172 spare flops have their clock pins on tie-low nets, so they are no sinks of any tree"

[[goal]]
figure = "period_ns"
max = 1.1111

# the timing ECO, the functional ECO and the spares together touch at most 4% of the 870 MHz
# instances, whose count is the final one less the added and plus the removed cells
[[goal]]
figure = "eco_share_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# the workload at the revision's own period, for power and drop
[power]
workload = "test=workload +period_ns=1.1111"

[[crossing]]
scheme = "qualified"
from = ["u_regs.count_clear", "u_regs.count_index"]
to = ["u_sample_out.count_samples", "u_sample_out.count_queries", "u_sample_out.count_out_of_window",
    "u_sample_out.count_invalid", "u_window_ctl.count_windows", "u_value_load.load_errors",
    "u_query_in.query_errors", "u_drain.count_drains"]
reason = "the flag and the index are set at the start of a counter read, before the request rises, and, with core_clk at 5 to 64 times apb_clk, held until the acknowledge returns; the core acts on them only in the first cycle in which its synchronized request is high and its acknowledge low, and an APB reset leaves both as they are"
