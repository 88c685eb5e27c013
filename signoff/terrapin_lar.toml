include = "signoff/terrapin_lar.limits.toml"
design = "design.json"
patience = 3

# The layout under judgement; -D layout=FOLDER judges a saved copy of the flow's results
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/terrapin_lar.v"
def = "$layout/final/terrapin_lar.def"
gds = "$layout/final/terrapin_lar.gds"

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
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
