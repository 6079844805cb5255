# ECO on the finished database: repair what extraction still shows, then the final views
source flow/corners.tcl
load_stage finish
read_clocked_sdc $env(FUNC_SDC)
set block [ord::get_db_block]

proc count_violations {} {
  global hold_margin
  set count 0
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < 0} {
      incr count
    }
    if {[sta::worst_slack -min -corner $corner] < $hold_margin} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

file mkdir $build/final
extract_for_timing final
report_corners eco_start
set misses [count_violations]
puts "eco: $misses kinds of miss on the extracted database"

# Fillers come out for the repair and go back after it. The round routes only the nets that it
# touches, and scan_en is free so that shift paths keep their hold.
if {$misses > 0} {
  remove_fillers
  unset_case_analysis [get_ports scan_en]
  repair_extracted_timing $setup_margin $hold_margin $platform/rcx_patterns.rules $route_bottom_layer \
    $route_top_layer
  set_case_analysis 0 [get_ports scan_en]
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "eco: [mend_routing] router violations left"
}

# thresholds up on cells with slack, timed on the extracted wires
source flow/threshold_recovery.tcl
puts "eco: [recover_thresholds $recovery_thresholds $recovery_setup_margin $hold_margin] cells on a higher threshold"
report_corners eco_recovered

save_stage final

extract_for_timing final
report_corners eco
report_clock_latency -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/final/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/final/hold_paths.rpt
report_design_area
puts "eco: [llength [$block getInsts]] instances"
