include = ["signoff/dab_engine.limits.toml", "signoff/dab_engine.common.toml"]
design = "design.json"
name = "dab_engine-900"

# the layout judged; an ECO round's own database while the rounds run
[vars]
eco_stage = "13_eco"

# the second revision: timing repair on the routed 870 MHz layout, whose RTL and scripts are unchanged
[files]
synth = "build/flow/1_synth/dab_engine.v"
def = "build/flow/$eco_stage/dab_engine.def"
gds = "build/flow/$eco_stage/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]

[frozen]
start = "build/flow/12_final/dab_engine.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the ECO only resizes cells and adds buffers in free space off the clock nets; the start cells stay where they are"

[[goal]]
figure = "period_ns"
max = 1.1111

# the ECO touches at most 4% of the 870 MHz instances, whose count is the final one less the added and
# plus the removed cells
[[goal]]
figure = "eco_share_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# the workload at the revision's own period, for power and drop
[power]
workload = "test=workload +period_ns=1.1111"
