# Fersmite-PNT, flat level pnt at 1.1875 GHz, the faster speed grade, on the same layout
include = ["signoff/pnt_fast.limits.toml", "signoff/pnt_block.toml", "signoff/pnt_bumps.toml", "signoff/pnt_lane_ack.toml"]
design = "design_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/pnt_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

[files]
synth = "build/pnt/synth/pnt.v"
def = "build/pnt/final/pnt.def"
gds = "build/pnt/final/pnt.gds"
