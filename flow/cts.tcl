# Clock trees: placed core_clk trunk with a tap for each region, leaf trees, repair at both corners
source flow/corners.tcl
load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "cts: no net $name"
  }
  return $net
}

# core and macro rows by query
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]
set north_boxes {}
set south_boxes {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend sram_pins [$inst findITerm clk]
  if {[[$inst getMaster] getName] ne $buffer_macro} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[lindex $corners 1] > $core_middle_y} {
    lappend north_boxes $corners
  } else {
    lappend south_boxes $corners
  }
}
set north_boxes [lsort -real -index 0 $north_boxes]
set north_bottom [tcl::mathfunc::min {*}[lmap box $north_boxes {lindex $box 1}]]
set south_top [tcl::mathfunc::max {*}[lmap box $south_boxes {lindex $box 3}]]
set middle_left [lindex $north_boxes 0 0]
set middle_right [lindex $north_boxes end 2]
set channel_y [expr {($north_bottom + $south_top) / 2.0}]
set east_x [expr {($middle_right + $core_right) / 2.0}]
set west_x [expr {($core_left + $middle_left) / 2.0}]
set lane_height [expr {($core_top - $core_bottom) / 4.0}]

# each band's pair faces a channel that holds its buffer controller
set pair_channels {}
for {set i 1} {$i < [llength $north_boxes]} {incr i} {
  set gap_left [lindex $north_boxes [expr {$i - 1}] 2]
  set gap_right [lindex $north_boxes $i 0]
  if {$gap_right - $gap_left > 5.0} {
    lappend pair_channels [expr {($gap_left + $gap_right) / 2.0}]
  }
}

# Taps: one for each lane at both strips, three along the central channel and one in each pair
# channel of both rows. Each tap hangs off one of three branches, so every tap is four buffers
# from the pin.
set taps {}
for {set b 0} {$b < 4} {incr b} {
  set y [expr {$core_top - ($b + 0.5) * $lane_height}]
  lappend taps [list east$b east $east_x $y] [list west$b west $west_x $y]
}
set middle_width [expr {$middle_right - $middle_left}]
for {set i 0} {$i < 3} {incr i} {
  lappend taps [list channel$i centre [expr {$middle_left + ($i + 0.5) * $middle_width / 3.0}] $channel_y]
}
set k 0
foreach x $pair_channels {
  lappend taps [list north$k centre $x [expr {($north_bottom + $core_top) / 2.0}]] \
    [list south$k centre $x [expr {($core_bottom + $south_top) / 2.0}]]
  incr k
}

# SRAM clock pins stay off the tree until its leaves are built
set clock_port_net [[$block findBTerm core_clk] getNet]
foreach iterm $sram_pins {
  $iterm disconnect
}

# trunk cells, placed by hand and legalized with the rest
proc snap_location {x y} {
  global core_left core_bottom site_width row_height
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  return [list $x $y]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc add_clock_buffer {name cell input x y} {
  global block
  place_inst -name $name -cell $cell -location [snap_location $x $y] -status PLACED
  set inst [$block findInst $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xMin]]
set root_net [add_clock_buffer clock_root $clock_trunk_buffer $clock_port_net $pin_x [expr {$core_bottom + 1.0}]]
set hub_net [add_clock_buffer clock_hub $clock_trunk_buffer $root_net $east_x $channel_y]
set branch_nets [dict create]
dict set branch_nets east [add_clock_buffer clock_branch_east $clock_trunk_buffer $hub_net $east_x [expr {$channel_y + 2.0}]]
dict set branch_nets centre [add_clock_buffer clock_branch_centre $clock_trunk_buffer $hub_net \
  [expr {($middle_left + $middle_right) / 2.0}] $channel_y]
dict set branch_nets west [add_clock_buffer clock_branch_west $clock_trunk_buffer $hub_net $west_x $channel_y]
set trunk_nets [concat [list $root_net $hub_net] [dict values $branch_nets]]

set tap_nets [dict create]
foreach tap $taps {
  lassign $tap name branch x y
  dict set tap_nets $name [add_clock_buffer clock_tap_$name $clock_tap_buffer [dict get $branch_nets $branch] $x $y]
}

# every register and clock gate to its nearest tap
set region_sizes [dict create]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_root [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set nearest ""
  set best inf
  foreach tap $taps {
    lassign $tap name branch tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $nearest]
  dict incr region_sizes $nearest
}
dict for {name count} $region_sizes {
  puts "cts: tap $name drives $count clock pins"
}

# trunk wires at double width and spacing on the upper layers, left alone by repair
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
  set_dont_touch [get_nets [$net getName]]
}
foreach name {clock_root clock_hub clock_branch_east clock_branch_centre clock_branch_west} {
  set_dont_touch [get_cells $name]
}

# forwarded clocks: one buffer at the pin, its net a spine along the capture column
set forwarded_nets {}
for {set b 0} {$b < 4} {incr b} {
  set box [[lindex [[$block findBTerm fwd_clk$b] getBPins] 0] getBBox]
  set location [snap_location [expr {$core_left + 1.0}] [microns [$box yMin]]]
  insert_buffer -buffer_cell $forwarded_clock_buffer -net fwd_clk$b -location $location \
    -buffer_name fwd_clk${b}_pin -net_name fwd_clk${b}_spine
  set buffer [[lindex [[[$block findBTerm fwd_clk$b] getNet] getITerms] 0] getInst]
  lappend forwarded_nets [[[$buffer findITerm Y] getNet] getName]
}

# clock gates' outputs get their own trees
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# leaf trees under every tap, the gates and the forwarded and APB pins
set_wire_rc -clock -layer $clock_wire_layer
set leaf_nets [concat [lmap net [dict values $tap_nets] {$net getName}] $gated_nets $forwarded_nets apb_clk]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_leaf_buffers -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Branches behind clock gates come out late against the rest, and the tree builder does not
# balance listed nets against each other, so the whole tree is evened out once more.
estimate_parasitics -placement
report_clock_latency -clock core_clk -corner slow
repair_clock_tree -max_skew $clock_max_skew -rounds 4

# Each SRAM clock pin joins the core_clk net whose arrival is closest to the sram_clock_lead ahead
# of the registers around it, so that the macros' hold is met without chains of hold buffers.
proc clock_descendants {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_descendants $output]
      }
    }
  }
  return $found
}

estimate_parasitics -placement
set candidates {}
foreach net [dict values $tap_nets] {
  lappend candidates {*}[clock_descendants $net]
}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set arrivals {}
  set nearby {}
  foreach net $candidates {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
    if {$distance > 60.0} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lappend nearby [list $net $arrival]
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [[$other getInst] getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts: no registers near [$inst getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]
  set best [lindex [lsort -real -index 1 [lmap item $nearby {list [lindex $item 0] [expr {abs([lindex $item 1] - $target)}]}]] 0]
  $iterm connect [lindex $best 0]
  puts [format "cts: %s clocked from %s, %.0f ps from its aim" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# Constraints again, with the tree built. The func constraints hold scan_en at 0, which would
# leave the shift paths without hold repair, so it is free during the repairs.
read_clocked_sdc $env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_corners tree
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# shift-mode hold, whose port delays differ
read_clocked_sdc $env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

read_clocked_sdc $env(FUNC_SDC)
detailed_placement
check_placement
global_connect

# figures in mode func
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/cts/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/cts/hold_paths.rpt
report_corners cts
report_design_area
puts "cts: [llength [$block getInsts]] instances"

save_stage cts
