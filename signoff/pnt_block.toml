# Fersmite-PNT, flat level pnt: the parts of the sign-off configuration that both speed grades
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

# Static IR drop at SS. The block is fed by the chip's bumps over it, on a 50 um pitch for each
# rail, with the two rails offset by half a pitch. Each bump is a 16 um pad over one M9 strap of
# its net, taken as five points along that strap.
[power]
sources.VDD = [
  ["M9", 10.36, 22.0], ["M9", 10.36, 26.0], ["M9", 10.36, 30.0], ["M9", 10.36, 34.0], ["M9", 10.36, 38.0],
  ["M9", 10.36, 72.0], ["M9", 10.36, 76.0], ["M9", 10.36, 80.0], ["M9", 10.36, 84.0], ["M9", 10.36, 88.0],
  ["M9", 10.36, 122.0], ["M9", 10.36, 126.0], ["M9", 10.36, 130.0], ["M9", 10.36, 134.0], ["M9", 10.36, 138.0],
  ["M9", 10.36, 172.0], ["M9", 10.36, 176.0], ["M9", 10.36, 180.0], ["M9", 10.36, 184.0], ["M9", 10.36, 188.0],
  ["M9", 60.36, 22.0], ["M9", 60.36, 26.0], ["M9", 60.36, 30.0], ["M9", 60.36, 34.0], ["M9", 60.36, 38.0],
  ["M9", 60.36, 72.0], ["M9", 60.36, 76.0], ["M9", 60.36, 80.0], ["M9", 60.36, 84.0], ["M9", 60.36, 88.0],
  ["M9", 60.36, 122.0], ["M9", 60.36, 126.0], ["M9", 60.36, 130.0], ["M9", 60.36, 134.0], ["M9", 60.36, 138.0],
  ["M9", 60.36, 172.0], ["M9", 60.36, 176.0], ["M9", 60.36, 180.0], ["M9", 60.36, 184.0], ["M9", 60.36, 188.0],
  ["M9", 110.36, 22.0], ["M9", 110.36, 26.0], ["M9", 110.36, 30.0], ["M9", 110.36, 34.0], ["M9", 110.36, 38.0],
  ["M9", 110.36, 72.0], ["M9", 110.36, 76.0], ["M9", 110.36, 80.0], ["M9", 110.36, 84.0], ["M9", 110.36, 88.0],
  ["M9", 110.36, 122.0], ["M9", 110.36, 126.0], ["M9", 110.36, 130.0], ["M9", 110.36, 134.0], ["M9", 110.36, 138.0],
  ["M9", 110.36, 172.0], ["M9", 110.36, 176.0], ["M9", 110.36, 180.0], ["M9", 110.36, 184.0], ["M9", 110.36, 188.0],
  ["M9", 160.36, 22.0], ["M9", 160.36, 26.0], ["M9", 160.36, 30.0], ["M9", 160.36, 34.0], ["M9", 160.36, 38.0],
  ["M9", 160.36, 72.0], ["M9", 160.36, 76.0], ["M9", 160.36, 80.0], ["M9", 160.36, 84.0], ["M9", 160.36, 88.0],
  ["M9", 160.36, 122.0], ["M9", 160.36, 126.0], ["M9", 160.36, 130.0], ["M9", 160.36, 134.0], ["M9", 160.36, 138.0],
  ["M9", 160.36, 172.0], ["M9", 160.36, 176.0], ["M9", 160.36, 180.0], ["M9", 160.36, 184.0], ["M9", 160.36, 188.0],
]
sources.VSS = [
  ["M9", 32.16, 47.0], ["M9", 32.16, 51.0], ["M9", 32.16, 55.0], ["M9", 32.16, 59.0], ["M9", 32.16, 63.0],
  ["M9", 32.16, 97.0], ["M9", 32.16, 101.0], ["M9", 32.16, 105.0], ["M9", 32.16, 109.0], ["M9", 32.16, 113.0],
  ["M9", 32.16, 147.0], ["M9", 32.16, 151.0], ["M9", 32.16, 155.0], ["M9", 32.16, 159.0], ["M9", 32.16, 163.0],
  ["M9", 32.16, 197.0], ["M9", 32.16, 201.0], ["M9", 32.16, 205.0], ["M9", 32.16, 209.0], ["M9", 32.16, 213.0],
  ["M9", 82.16, 47.0], ["M9", 82.16, 51.0], ["M9", 82.16, 55.0], ["M9", 82.16, 59.0], ["M9", 82.16, 63.0],
  ["M9", 82.16, 97.0], ["M9", 82.16, 101.0], ["M9", 82.16, 105.0], ["M9", 82.16, 109.0], ["M9", 82.16, 113.0],
  ["M9", 82.16, 147.0], ["M9", 82.16, 151.0], ["M9", 82.16, 155.0], ["M9", 82.16, 159.0], ["M9", 82.16, 163.0],
  ["M9", 82.16, 197.0], ["M9", 82.16, 201.0], ["M9", 82.16, 205.0], ["M9", 82.16, 209.0], ["M9", 82.16, 213.0],
  ["M9", 132.16, 47.0], ["M9", 132.16, 51.0], ["M9", 132.16, 55.0], ["M9", 132.16, 59.0], ["M9", 132.16, 63.0],
  ["M9", 132.16, 97.0], ["M9", 132.16, 101.0], ["M9", 132.16, 105.0], ["M9", 132.16, 109.0], ["M9", 132.16, 113.0],
  ["M9", 132.16, 147.0], ["M9", 132.16, 151.0], ["M9", 132.16, 155.0], ["M9", 132.16, 159.0], ["M9", 132.16, 163.0],
  ["M9", 132.16, 197.0], ["M9", 132.16, 201.0], ["M9", 132.16, 205.0], ["M9", 132.16, 209.0], ["M9", 132.16, 213.0],
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.write_gray", "g_lane[*].u_lane.read_gray", "g_lane[*].u_lane.overflow_toggle",
        "g_lane[*].u_lane.u_write_reset_sync.stage", "u_reset.g_lane[*].u_sequencer.wr_reset_req",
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
