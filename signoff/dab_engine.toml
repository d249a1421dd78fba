include = ["signoff/dab_engine.limits.toml", "signoff/dab_engine.common.toml"]
design = "design.json"
name = "dab_engine-870"

[files]
synth = "build/flow/1_synth/dab_engine.v"
def = "build/flow/12_final/dab_engine.def"
gds = "build/flow/12_final/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "1149.4" }

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]
