# Finishing: fill every row, supplies, final views before extraction
source flow/corners.tcl
load_stage route
read_clocked_sdc $env(FUNC_SDC)
set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches.
save_stage finish

extract_for_timing finish
report_corners finish
report_clock_latency -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "finish: [llength [$block getInsts]] instances"
