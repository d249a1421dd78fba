include = ["signoff/dab_engine.limits.toml", "signoff/dab_engine.common.toml"]
design = "design.json"
name = "dab_engine-900"

# the second revision: timing repair on the routed 870 MHz layout, whose RTL and scripts are unchanged
[files]
synth = "build/flow/1_synth/dab_engine.v"
def = "build/flow/13_eco/dab_engine.def"
gds = "build/flow/13_eco/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]

[frozen]
start = "build/flow/12_final/dab_engine.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
reason = "the ECO only resizes cells and adds buffers in free space; the start cells stay where they are"

[[goal]]
figure = "period_ns"
max = 1.1111

# the workload at the revision's own period, for power and drop
[power]
workload = "test=workload +period_ns=1.1111"
