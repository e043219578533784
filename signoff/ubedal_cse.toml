include = "signoff/ubedal_cse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ubedal_cse.v"
def = "build/final/ubedal_cse.def"
gds = "build/final/ubedal_cse.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros: the kit's views, with behavioural models of our own that
# overwrite on a write (the kit's models OR the new word into the old one)
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first placement"

[power]
workload = "test=workload"
