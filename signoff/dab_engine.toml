include = "signoff/dab_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/dab_engine.v"
def = "build/flow/12_final/dab_engine.def"
gds = "build/flow/12_final/dab_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dab_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
