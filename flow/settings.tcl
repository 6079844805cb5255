# Flow settings of pnt, by stage

# floorplan
set core_utilization 0.53
set die_aspect 1.3
set core_margin 2.16
set site_name asap7sc7p5t
set macro_halo 1.0
set buffer_macro fakeram_256x128
set correlator_macro fakeram_32x46
set buffer_channel 10.0
set buffer_pair_gap 1.0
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

# scan
set scan_chain_count 16
set core_scan_chains 11
set scan_domains {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk core_clk}
set async_reset_ports {core_rst_n apb_rst_n}
