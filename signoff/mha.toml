include = "signoff/mha.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mha.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Slow corner: the grade set-up writes the aged Liberty of the cells and macros
[[corner]]
name = "SS_aged"
lib = ["build/grade/*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv", "models/mha_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv", "models/mha_fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv", "models/mha_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv", "models/mha_fakeram_model.sv"]

# Scan chains are stitched in layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"
