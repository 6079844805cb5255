# The acknowledge of each lane's write-side reset in releases 2.2 and 3.0: the last stage of the
# write side's reset synchronizer, a level into a two-flop synchronizer on core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_write_reset_sync.stage"]
reason = "write-side reset acknowledge, a level into a two-flop synchronizer"
