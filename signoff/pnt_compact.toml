# Fersmite-PNT, flat level pnt at 1.0625 GHz, the compact derivative's outline
include = ["signoff/pnt_compact.limits.toml", "signoff/pnt_block.toml", "signoff/pnt_compact_bumps.toml", "signoff/pnt_lane_ack.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

[files]
synth = "build/pnt_compact/synth/pnt.v"
def = "build/pnt_compact/final/pnt.def"
gds = "build/pnt_compact/final/pnt.gds"
