# Fersmite-PNT release 2.1, flat level pnt at 1.0625 GHz: the metal-only ECO on the release 2.0 layout,
# with the patched RTL and testbench of the ECO copy
include = ["signoff/pnt.limits.toml", "signoff/pnt_block.toml"]
design = "build/pnt_eco/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

[files]
synth = "build/pnt_eco/synth/pnt.v"
def = "build/pnt_eco/final/pnt.def"
gds = "build/pnt_eco/final/pnt.gds"

# Release 2.0 is on masks: spare cells take the new logic, and only wires and vias change.
[frozen]
start = "build/pnt/final/pnt.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 2.1 is a metal-only ECO of release 2.0, whose outline, pins and base layers the channel already has"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the changed nets of eco/commit_reset.map and those the router moved for them, listed by the
# ECO stage in build/pnt_eco/final/nets_rerouted.txt
[[goal]]
figure = "nets_rerouted"
max = 150
