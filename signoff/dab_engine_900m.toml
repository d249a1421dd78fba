include = ["signoff/dab_engine.limits.toml", "signoff/dab_engine.common.toml"]
design = "build/meco/design.json"
name = "dab_engine-900m"

# the layout judged; a round's own database while the rounds run
[vars]
meco_stage = "16_meco"

# release 1.2: the 900m function, a second patch after the 900f one, made on the 900s layout by
# changing connections of its spares alone
[files]
synth = "build/flow/1_synth_900m/dab_engine.v"
def = "build/flow/$meco_stage/dab_engine.def"
gds = "build/flow/$meco_stage/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]

[frozen]
start = "build/flow/15_spare/dab_engine.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# the three spare flops that the change uses, under their spare names and the names that synthesis
# of the twice-patched rtl gives the registers they become
except = ["spare_052_flop_1", "spare_076_flop_1", "spare_076_flop_0", "u_drain.draining$_DFF_P_",
    "u_regs.u_drain_sync.meta$_DFF_P_", "u_regs.u_drain_sync.q$_DFF_P_"]
reason = "a metal-only change: every cell, fill included, keeps its master and place as the 900s layout has it; the three spare flops that it uses are renamed in place to their registers' names, so that the equivalence proof pairs them, and become sinks of an ungated leaf of their clock tree"

[[goal]]
figure = "period_ns"
max = 1.1111

# the metal change adds no cell, so the share against the 900s layout is 0; the share of all ECOs
# together is the 900s revision's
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

# the drain's state, into the apb domain for STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_drain.draining"]
reason = "a level flag held in a core register, into a two-flop synchronizer that no reset clears; software reads it as a status bit and allows for its two to three apb edges of delay"
