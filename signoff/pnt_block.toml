# Fersmite-PNT, flat level pnt: the parts of the sign-off configuration that every product and grade
# share. Each grade's configuration includes its own limits and names its own func constraints.
patience = 3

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.write_gray", "g_lane[*].u_lane.read_gray", "g_lane[*].u_lane.overflow_toggle",
        "u_reset.g_lane[*].u_sequencer.wr_reset_req",
        "u_regs.commit_request", "u_regs.lane_reset", "u_regs.status_acknowledge",
        "u_regs.u_commit.commit_busy", "u_regs.u_commit.config_request", "u_regs.u_status.status_request"]
reason = "Gray pointers, toggles, levels and four-phase requests, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_reset_sync.stage"]
reason = "asynchronous reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_reset_sync.stage"]
reason = "asynchronous reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_reset_core_sync.stage"]
reason = "the APB reset pin seen on core_clk, which holds the core in reset while both resets overlap"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "settings held while the commit request is open; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.snap_*"]
reason = "status snapshot held while its request is open; the APB side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"
