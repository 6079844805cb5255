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

# Port budgets that the specification leaves to the implementation: the scan ports in both
# modes, and the functional ports in mode shift, where they keep their func delays.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.2, 0.7411]

[[timing.port]]
name = "out*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_p*", "apb_irq"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 10
