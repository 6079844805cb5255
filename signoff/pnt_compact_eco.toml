# Fersmite-PNT release 3.2, flat level pnt at 1.0625 GHz: the lane start fix as an ECO on the compact derivative's release 3.0 layout
include = ["signoff/pnt_compact.limits.toml", "signoff/pnt_block.toml", "signoff/pnt_compact_bumps.toml"]
design = "build/pnt_compact_eco/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

[files]
synth = "build/pnt_compact_eco/synth/pnt.v"
def = "build/pnt_compact_eco/final/pnt.def"
gds = "build/pnt_compact_eco/final/pnt.gds"

# the acknowledge of each lane's write-side reset, a level from the register that rises with the
# reset edge, and the toggle that shows the core each forwarded edge
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.write_reset_done", "g_lane[*].u_lane.fwd_edge_toggle"]
reason = "write-side reset acknowledge and forwarded-edge toggle, levels into two-flop synchronizers"

# The start layout's outline, pins and clock tree stay. The new registers join the tree as sinks of
# their lanes' clocks, and a clock gate with its buffer for each lane's edge count and for each
# lane's reset sequencer joins it two stages above the leaves, with the sequencer's registers.
[frozen]
start = "build/pnt_compact/final/pnt.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["g_lane*.u_lane.write_reset_done*", "g_lane*.u_lane.fwd_edge*", "g_lane*.u_lane.u_edge_sync*",
  "g_lane*.u_lane.request_*", "g_lane*.u_lane.u_start_gate*", "u_reset.g_lane*.u_sequencer.*", "eco_gate_buffer_*",
  "clkbuf_leaf_24_clock_branch_centre_out"]
reason = "the channel has the start layout's abstract; the ECO adds eleven registers and two clock gates to each lane, and removes the leaf buffer whose sinks were all sequencer registers"

[[goal]]
figure = "cells_moved"
max = 0

# the replaced cones' cells that nothing reads any more (203 and 186 in the final ECO layouts)
[[goal]]
figure = "cells_removed"
max = 250

# the cones' cells (about 340), a buffer for the new loads of each start net they read (about
# 170), the 44 new registers, the 8 clock gates with their buffers and what the repair adds
[[goal]]
figure = "cells_added"
max = 600

# the nets of the changed cones and those the router moved for them, listed in
# build/pnt_compact_eco/final/nets_rerouted.txt
[[goal]]
figure = "nets_rerouted"
max = 1300
