# Clock trees: port buffers, placed core_clk trunk, balanced trees below it, repair at both corners
source flow/corners.tcl
source flow/scan.tcl
source flow/scan_order.tcl
load_stage place
file mkdir $build/cts

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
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
  # A gated macro clock is hung at its clock gate, which then stands in for the macro's own
  # buffer. The wrapper's gate is the kit's smallest, which would drive the 25 fF pin with a slew
  # over the macro's limit, so it takes a stronger cell.
  set pin [$inst findITerm clk]
  set gate NULL
  set clock_net [$pin getNet]
  if {$clock_net ne "NULL"} {
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        $gate swapMaster [$db findMaster $sram_clock_gate]
        set pin [$gate findITerm CLK]
      }
    }
  }
  lappend sram_pins [list $inst $pin $gate]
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

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_location {x y} {
  global core_left core_bottom site_width row_height
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  return [list $x $y]
}

proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# port buffers
# Every port that switches gets a buffer or a load of its own at the pin. The func constraints
# hold scan_en at 0, and buffer_ports passes over inputs under case analysis, so those get
# theirs by hand. Clock ports get the trunk root or a tree root instead.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {core_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set location [snap_location {*}[pin_location $name]]
    insert_buffer -buffer_cell $port_buffer -net $name -location $location \
      -buffer_name ${name}_port -net_name ${name}_port
    puts "cts: $name buffered by hand"
  }
}

# Timing repair removes buffers that it finds useless, and at 842 ps it took the buffer of an APB
# address input. Every port buffer stays, since the port budgets and the sign-off count on it.
set held 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "cts: $held port buffers held against removal"
detailed_placement

# SRAM clock pins stay off the tree until it is built
set clock_port_net [[$block findBTerm core_clk] getNet]
foreach item $sram_pins {
  [lindex $item 1] disconnect
}

# core_clk trunk: a root buffer at the southeast pin, a hub at the east end of the central
# channel and a branch buffer for each of the east strip, the channel and the west strip
proc add_clock_buffer {name cell input x y} {
  global block
  place_inst -name $name -cell $cell -location [snap_location $x $y] -status PLACED
  set inst [$block findInst $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set_dont_touch [get_cells $name]
  return $output
}

lassign [pin_location core_clk] pin_x pin_y
set root_net [add_clock_buffer clock_root $clock_trunk_buffer $clock_port_net $pin_x [expr {$core_bottom + 1.0}]]
set hub_net [add_clock_buffer clock_hub $clock_trunk_buffer $root_net $east_x $channel_y]
set branches [list \
  east $east_x [expr {$channel_y + 2.0}] \
  centre [expr {($middle_left + $middle_right) / 2.0}] $channel_y \
  west $west_x $channel_y]
set branch_nets [dict create]
foreach {name x y} $branches {
  dict set branch_nets $name [add_clock_buffer clock_branch_$name $clock_trunk_buffer $hub_net $x $y]
}

# every register and clock gate to its nearest branch
set region_sizes [dict create]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set best inf
  foreach {name branch_x branch_y} $branches {
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  $iterm disconnect
  $iterm connect [dict get $branch_nets $nearest]
  dict incr region_sizes $nearest
}
dict for {name count} $region_sizes {
  puts "cts: branch $name drives $count clock pins"
}

# Trunk wires at double width and spacing on the upper layers. Only the root net is held: the
# tree builder may buffer the hub and branch nets, which is how it evens out the east branch
# beside the hub against the far west one.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $root_net $hub_net] [dict values $branch_nets]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_layers $clock_trunk_layers [get_nets [$net getName]]
}
set_dont_touch [get_nets [$root_net getName]]

# Lane FIFO word gates stay off the tree, and once it is built they hang on two gate drivers on the
# pin buffer's net. Behind a tree level the gate's own delay put the words 150 ps after the pin,
# over the forwarded insertion limit, and the builder then also buffered the 33 flops below each
# gate. A strong gate drives its word directly, and the drivers keep its clock input sharp, which
# sixteen such gates straight on the pin buffer's net did not.
set lane_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^g_lane\[([0-3])\]\.u_lane\.} $name -> lane]} {
    continue
  }
  $inst swapMaster [$db findMaster $lane_clock_gate]
  [$inst findITerm CLK] disconnect
  dict lappend lane_gates $lane $inst
}

# forwarded clocks: one buffer at the pin, the lane's tree below it
for {set b 0} {$b < 4} {incr b} {
  lassign [pin_location fwd_clk$b] x y
  insert_buffer -buffer_cell $forwarded_clock_buffer -net fwd_clk$b \
    -location [snap_location [expr {$core_left + 1.0}] $y] \
    -buffer_name fwd_clk${b}_pin -net_name fwd_clk${b}_spine
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets fwd_clk$b] -filter "direction == input"]]
}

# Trees from every clock source, with no list of nets. With a list, the builder makes each net's
# tree alone, so the branches behind the buffer and correlator clock gates came out about
# 100 ps behind the free registers. Built whole, it balances them and the three branches.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_leaf_buffers -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# The lane's free registers (capture column, pointers, synchronizers) are then delayed at the root
# of their tree, a buffer at a time, to meet the words behind the gates. Left early, every step from
# a free register into a word, in data or along the scan chain, took hold buffers.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

dict for {lane gates} $lane_gates {
  set pin_buffer [[lindex [[[$block findBTerm fwd_clk$lane] getNet] getITerms] 0] getInst]
  set spine [[$pin_buffer findITerm Y] getNet]
  set roots [lmap iterm [$spine getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set free_pins [clock_sinks $spine]

  # two gate drivers on the spine, one for each half of the lane's gates from north to south
  set placed [lsort -real -index 1 [lmap gate $gates {
    lassign [$gate getLocation] x y
    list $gate [microns $y] [microns $x]
  }]]
  set half [expr {[llength $placed] / 2}]
  set gated_pins {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] side {south north} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    set driven [add_clock_buffer fwd_clk${lane}_words_$side $lane_gate_driver $spine $mean_x $mean_y]
    foreach item $part {
      set gate [lindex $item 0]
      [$gate findITerm CLK] connect $driven
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      $gate setDoNotTouch 1
      lappend gated_pins {*}[clock_sinks [[$gate findITerm GCLK] getNet]]
    }
  }
  estimate_parasitics -placement
  set added 0
  while {$added < $lane_delay_limit} {
    set lag [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
    if {$lag < $lane_delay_step} {
      break
    }
    set root_net [[[lindex $roots 0] getNet] getName]
    lassign [[$pin_buffer findITerm Y] getAvgXY] found x y
    insert_buffer -buffer_cell $lane_delay_buffer -net $root_net \
      -load_pins [lmap iterm $roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location [snap_location [microns $x] [microns $y]] \
      -buffer_name fwd_clk${lane}_delay$added -net_name fwd_clk${lane}_delayed$added
    [[lindex $roots 0] getNet] setSigType CLOCK
    incr added
    estimate_parasitics -placement
  }
  set lag [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
  puts [format "cts: %d word gates of lane %d on %s, %d delay buffers ahead of its free registers, words %+.0f ps after them" \
    [llength $gates] $lane [$spine getName] $added $lag]
}

# Every cell that drives a clock net is held, so that the repairs of this and later stages can
# neither resize it nor swap its threshold voltage and undo the balance.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr held
    }
  }
}
puts "cts: $held clock cells held"

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own beside it, fed from the core_clk net that brings
# the pin closest to sram_clock_lead ahead of the registers that drive and capture the macro's
# pins, so that the macros' 50 ps of hold is met without chains of hold buffers. The pin is 25 fF,
# so hung straight on a tree net it held back every register below that net by up to 90 ps, and
# no net feeds two.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_arrivals {macro} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "lib_pin_name == CLK"]
      if {[llength $clock] == 1} {
        lappend arrivals [rise_arrival [get_full_name $clock]]
      }
    }
  }
  return $arrivals
}

estimate_parasitics -placement
set candidates [clock_descendants $hub_net]
set used {}
set sram_index 0
foreach item $sram_pins {
  lassign $item inst iterm gate
  set name [$inst getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set nearby {}
  foreach net $candidates {
    if {$net in $used} {
      continue
    }
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
    if {$distance <= $sram_clock_reach} {
      lappend nearby [list $net [rise_arrival [[net_driver $net] getName]/Y]]
    }
  }
  set arrivals [register_arrivals $name]
  if {[llength $arrivals] == 0} {
    error "cts: no registers at the pins of $name"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]

  if {$gate ne "NULL"} {
    set buffer [$gate getName]
    set input $iterm
    set delay $sram_gate_delay
  } else {
    set buffer clock_sram$sram_index
    place_inst -name $buffer -cell $sram_clock_buffer -location [snap_location $pin_x $pin_y] -status PLACED
    set output [odb::dbNet_create $block ${buffer}_out]
    $output setSigType CLOCK
    [[$block findInst $buffer] findITerm Y] connect $output
    $iterm connect $output
    set input [[$block findInst $buffer] findITerm A]
    set delay $sram_buffer_delay
  }

  # Up to three nets are tried. Each try measures the buffer's or gate's own delay and wire, which
  # then picks the next net.
  set best_error inf
  set tried {}
  for {set try 0} {$try < 3} {incr try} {
    set guess [lindex [lsort -real -index 1 [lmap item $nearby \
      {list [lindex $item 0] [expr {abs([lindex $item 1] + $delay - $target)}] [lindex $item 1]}]] 0]
    lassign $guess net distance driver_arrival
    if {$net in $tried} {
      break
    }
    lappend tried $net
    $input connect $net
    estimate_parasitics -placement
    set arrival [rise_arrival $name/clk]
    set delay [expr {$arrival - $driver_arrival}]
    set error [expr {$arrival - $target}]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best_net $net
    }
    $input disconnect
  }
  $input connect $best_net
  lappend used $best_net
  [$block findInst $buffer] setDoNotTouch 1
  puts [format "cts: %s clocked by %s from %s, %+.0f ps from its aim" $name $buffer [$best_net getName] $best_error]
  incr sram_index
}

# Constraints again, with the tree built. The func constraints hold scan_en at 0, which would
# leave the shift paths without hold repair, so it is free during the repairs.
read_clocked_sdc $env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -clock core_clk -corner slow
report_corners tree

# Scan chains ordered by clock leaf, now that the leaves' arrivals are known (flow/scan_order.tcl)
order_scan_chains $build/place/scan_chains.txt $build/cts/scan_chains.txt $scan_order_band
estimate_parasitics -placement
report_corners scan_order
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $tree_hold_margin

# shift-mode hold, whose port delays differ
read_clocked_sdc $env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $tree_hold_margin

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
