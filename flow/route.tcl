# Routing: global route on M2 to M7, repair on its wires, detailed route
source flow/corners.tcl
load_stage cts
read_clocked_sdc $env(FUNC_SDC)
set block [ord::get_db_block]

global_route -congestion_report_file $build/route/congestion.rpt -verbose

# Setup on the global routes, repaired with scan_en free as in the tree stage. Hold waits for
# the extracted wires of the ECO stage, since the global-route estimate asks for more hold
# buffers than extraction needs.
estimate_parasitics -global_routing
report_corners global_route
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners repaired
report_clock_latency -corner slow

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check can only find nothing.
check_antennas -report_file $build/route/antenna.rpt
set violations [mend_routing]
puts "route: $violations router violations left"
puts "route: [llength [$block getInsts]] instances"

save_stage route
