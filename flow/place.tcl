# Placement: global placement, scan stitching, repair and legal placement
source flow/setup.tcl
source flow/scan.tcl
load_stage pdn

# The func constraints hold scan_en at 0, which would leave its net unbuffered and the shift paths
# unrepaired, so we free it for the flow.
unset_case_analysis [get_ports scan_en]

# lane write sides
# Each lane's fwd_clk registers, and the lane's own logic in front of them, are fenced into a
# column of that lane's rows beside its pins. Left free, the placer drew lane 3's write side up
# into the central channel, up to 140 um from its clock pin. The fence stands a little in from the
# core edge because the port buffers, the clock pin buffer and the tree's buffers join no group
# and are kept out of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_height [expr {[$core dy] / 4.0}]
set region_left [expr {[$core xMin] + int(round($lane_region_gap * $dbu))}]
set region_right [expr {$region_left + int(round($lane_region_width * $dbu))}]
set lane_members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[([0-3])\]\.u_lane\.} $name -> lane]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq "fwd_clk$lane"} {
    dict lappend lane_members $lane $inst
  }
}

# the lane's own logic in front of its registers
proc write_side_cone {registers prefix} {
  set members [dict create]
  foreach register $registers {
    dict set members $register 1
  }
  set pending $registers
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set source [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $members $source]} {
            continue
          }
          if {[$source findITerm CLK] ne "NULL" || [string first $prefix [string map {\\ {}} [$source getName]]] != 0} {
            continue
          }
          dict set members $source 1
          lappend next $source
        }
      }
    }
    set pending $next
  }
  return [dict keys $members]
}

for {set lane 0} {$lane < 4} {incr lane} {
  set registers [dict get $lane_members $lane]
  set members [write_side_cone $registers "g_lane\[$lane\].u_lane."]
  set top [expr {[$core yMax] - int(round($lane * $lane_height / $row_height)) * $row_height}]
  set bottom [expr {[$core yMax] - int(round(($lane + 1) * $lane_height / $row_height)) * $row_height}]
  set region [odb::dbRegion_create $block lane${lane}_write]
  $region setRegionType $lane_region_type
  odb::dbBox_create $region $region_left $bottom $region_right $top
  set group [odb::dbGroup_create $region lane${lane}_write]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "place: lane %d write side, %d registers and %d cells in all, %.0f um2 in %.2f x %.2f um" \
    $lane [llength $registers] [llength $members] $area [expr {double($region_right - $region_left) / $dbu}] \
    [expr {double($top - $bottom) / $dbu}]]
}

global_placement -timing_driven -density $place_density

# chains by location now that the flops have places
stitch_scan_chains $build/place/scan_chains.txt

# spare cells for metal-only changes, out of the chains
source flow/eco_spares.tcl
set spare_cells [add_spares]
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "place: %d spare cells in %d clusters, %.1f um2" [llength $spare_cells] [spare_cluster_count] $spare_area]
report_spare_reach $spare_cells $spare_reach
puts "place: scan_en drives [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]] pins"

# figures, in mode func again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/place/setup_paths.rpt
report_design_area
puts "place: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "place: [llength [$block getInsts]] instances, [format %.1f [expr {100.0 * $slvt / [llength [$block getInsts]]}]]% SLVT"
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $cell_area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: utilization %.2f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]]
puts [format "place: spare cells %.2f%% of the cell area" [expr {100.0 * $spare_area / ($area - $macro_area)}]]

save_stage place
source flow/checks.tcl
