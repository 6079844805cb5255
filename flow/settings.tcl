# Flow settings of pnt, by stage

# floorplan
# Release 1.0 sized the die for 53% utilization at 1.3 high for 1 wide. That outline is now the
# channel's place for the block and stays fixed.
set die_size {168.264 218.700}
set core_margin 2.16
set site_name asap7sc7p5t
set macro_halo 1.0
set buffer_macro fakeram_256x128
set correlator_macro fakeram_32x46
set buffer_channel 10.0
set buffer_pair_gap 1.0
# share of the width beside the macro rows that goes to the west strip
set west_strip_share 0.5
# Macro origins sit on multiples of the row height (0.27 um) and of the M4 track pitch
# (0.048 um) from the core origin, so every macro pin lands on a track.
set macro_y_step 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_pitch 0.384

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
# lane write-side fences in the west strip: gap from the core edge and width, in um
set lane_region_type EXCLUSIVE
set lane_region_gap 2.0
set lane_region_width 11.0

# scan
set scan_chain_count 16
set core_scan_chains 11
# After the clock tree, each chain is ordered by leaf in bands of early clock arrival of this width
# (ps), so that no link goes to a leaf clocked later by more than that (flow/scan_order.tcl).
set scan_order_band 5
set scan_domains {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk core_clk}
set async_reset_ports {core_rst_n apb_rst_n}

# port buffers, placed with the clock tree
set port_buffer BUFx2_ASAP7_75t_R

# clock trees
set clock_wire_layer M5
set clock_trunk_layers M6-M7
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
# The tree's own buffers are LVT. They toggle every cycle, and at SS an SLVT buffer takes about a
# third more energy an edge and five times the leakage, for about 20% less delay.
set clock_leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set forwarded_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_lead 50
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_clock_gate ICGx8DC_ASAP7_75t_SL
set sram_gate_delay 30
set lane_clock_gate ICGx8DC_ASAP7_75t_SL
set lane_gate_driver BUFx16f_ASAP7_75t_SL
set lane_delay_buffer BUFx4f_ASAP7_75t_SL
set lane_delay_step 8
set lane_delay_limit 4
set sram_buffer_delay 20
set sram_clock_reach 100
set setup_margin 5
# Hold is repaired for misses only on the tree's placement estimate, and with a margin once, on
# the extracted wires of the ECO stage. Sign-off's hold slack came 0.5 to 0.7 ps under the ECO
# stage's, so 3 ps leaves about 2.5 ps at sign-off on top of the 8 ps hold uncertainty. A 5 ps
# margin put 165 buffers on scan links that sign-off passes, 367 in all against the 300 allowed.
set tree_hold_margin 0
set hold_margin 3
# Threshold recovery after the last repair keeps 10 ps of setup slack at the slow corner, twice the
# repair's margin, because a moved cell changes the delay of every path through it at once.
set recovery_thresholds {150 100 70 50 35 25 18}
set recovery_setup_margin 10

# routing
set route_bottom_layer M2
set route_top_layer M7

# finishing
# a filler of each threshold voltage, so that every gap can match its neighbours' implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the derivative's own outline and what follows from it
if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
  source $::env(PRODUCT_SETTINGS)
}
