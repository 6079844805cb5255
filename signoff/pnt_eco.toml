# Fersmite-PNT, flat level pnt, release 1.2: the lock-lost interrupt, made as an ECO on the
# release 1.1 database. The design description and bench are those of the patched copy.
include = "signoff/pnt_block.toml"
design = "build/pnt_eco/src/design.json"

[files]
synth = "build/pnt_eco/synth/pnt.v"
def = "build/pnt_eco/final/pnt.def"
gds = "build/pnt_eco/final/pnt.gds"

# The release 1.1 layout is the start: its outline, pins and every placed cell stay.
[frozen]
start = "build/pnt/final/pnt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock tree gains the ten new registers as sinks of their banks' nets, and the spare flops,
# whose clock pins are tied low. The removed cells are the old cones of apb_irq, apb_prdata[20] and
# the status transfer's due, loading and snapshot_load, which the ECO stage lists with their reason
# in build/pnt_eco/final/eco_changes.txt.
except = [
  "spare_*",
  "u_regs.error_flags*20*", "u_regs.irq_enable*20*", "u_regs.u_status.snap_errors*20*",
  "u_regs.u_status.pending_lock_lost*", "u_regs.u_status.settle*",
  "u_regs._4538_", "u_regs._4539_", "u_regs._4540_", "u_regs._4542_", "u_regs._4543_",
  "u_regs._4544_", "u_regs._4545_", "u_regs._4546_", "u_regs._6835_", "u_regs._6836_",
  "u_regs._6845_", "u_regs._6846_", "u_regs._6847_", "u_regs._6848_", "u_regs._6850_",
  "u_regs._6851_", "u_regs._6852_", "u_regs._6853_", "u_regs._6854_", "u_regs._6855_",
  "u_regs._6856_", "u_regs._6857_", "u_regs._6858_", "u_regs._6859_",
]
reason = "release 1.1 is frozen once the channel has its abstract; new registers and spare flops join the clock tree, and the replaced cones' cells go"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# cells added, the 576 spare cells (48 clusters of 12) aside
[[goal]]
figure = "eco_cells_added"
value = "cells_added - 576"
max = 150

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

# standard-cell power within 2% of release 1.1 (9.355 mW in run 15)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.542
