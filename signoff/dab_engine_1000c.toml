include = ["signoff/dab_engine_1000c.limits.toml", "signoff/dab_engine.common.toml"]
design = "build/grade/design.json"
name = "dab_engine-1000c"

# the layout judged: the spare stage, or an ECO round's own database while the rounds run
[vars]
eco_stage = "15_spare"

# release 1.5: the grade's clock gating, the twice-patched copy synthesized again with register clock
# gates and laid out in the 870 MHz layout's outline, macro columns and pin order
[files]
synth = "build/flow_1000c/1_synth/dab_engine.v"
def = "build/flow_1000c/$eco_stage/dab_engine.def"
gds = "build/flow_1000c/$eco_stage/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]

[frozen]
start = "build/flow/12_final/dab_engine.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a new base in the 870 MHz revision's slot of the cluster: the same outline, pins, pin order and ports, with every cell placed again from a new synthesis"

[[goal]]
figure = "period_ns"
max = 1.0

# the workload at the grade's period, for power and drop
[power]
workload = "test=workload +period_ns=1.0"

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
