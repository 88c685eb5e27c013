include = "signoff/terrapin_lar.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/terrapin_lar.v"
def = "build/flow/final/terrapin_lar.def"
gds = "build/flow/final/terrapin_lar.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
