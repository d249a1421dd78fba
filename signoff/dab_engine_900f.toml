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
