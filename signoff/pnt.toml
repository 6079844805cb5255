# Fersmite-PNT, flat level pnt, the release layout
include = "signoff/pnt_block.toml"
design = "design.json"

[files]
synth = "build/pnt/synth/pnt.v"
def = "build/pnt/final/pnt.def"
gds = "build/pnt/final/pnt.gds"
