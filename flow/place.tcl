# Placement: global placement, scan stitching, repair and legal placement
source flow/setup.tcl
source flow/scan.tcl
load_stage pdn

# The func constraints hold scan_en at 0, which would leave its net unbuffered and the shift paths
# unrepaired, so we free it for the flow.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density

# chains by location now that the flops have places
stitch_scan_chains $build/place/scan_chains.txt
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
puts "place: scan_en drives [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]] pins"

# figures, in mode func again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/place/setup_paths.rpt
report_design_area
set block [ord::get_db_block]
puts "place: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "place: [llength [$block getInsts]] instances, [format %.1f [expr {100.0 * $slvt / [llength [$block getInsts]]}]]% SLVT"
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: utilization %.2f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]]

save_stage place
source flow/checks.tcl
