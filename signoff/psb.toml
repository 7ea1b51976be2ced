include = "signoff/psb.limits.toml"
design = "design.json"

[vars]
build = "build/psb"

[files]
synth = "$build/synth/psb.v"
def = "$build/final/psb.def"
gds = "$build/final/psb.gds"

[[mode]]
name = "func"
sdc = ["constraints/psb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psb_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[power]
workload = "test=workload"
