# Fersmite-PNT, flat level pnt at 1.0625 GHz, the speed grade of the requirements
include = ["signoff/pnt.limits.toml", "signoff/pnt_block.toml", "signoff/pnt_bumps.toml", "signoff/pnt_lane_ack.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

[files]
synth = "build/pnt/synth/pnt.v"
def = "build/pnt/final/pnt.def"
gds = "build/pnt/final/pnt.gds"
