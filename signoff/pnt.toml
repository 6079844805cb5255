# Fersmite-PNT, flat level pnt
include = "signoff/pnt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pnt/synth/pnt.v"
def = "build/pnt/final/pnt.def"
gds = "build/pnt/final/pnt.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"
