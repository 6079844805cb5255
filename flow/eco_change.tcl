# Functional ECO on the routed release database: the changed cones from the new netlist, the new
# registers as scan flops in their bank's chain and clock, then an incremental route. Every start
# cell stays where it is: they are locked around each legalisation, and the spare clusters are kept.
source flow/corners.tcl
source flow/scan.tcl
source flow/eco_spares.tcl
source $env(ECO_HOOKS)

set start_db $env(ECO_START_DB)
# the clock buffer after each new clock gate, the size that the clock tree stage put after the
# release's gates
set gate_buffer_master BUFx6f_ASAP7_75t_L
set cones $env(ECO_CONES)
set db [ord::get_db]

read_db $start_db
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $cones

set report [open $build/final/eco_changes.txt w]
puts $report "# cells and nets that the ECO adds, removes and rewires, from flow/eco_change.tcl"

# start placement, kept to lock and to compare
set start_status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}

proc lock_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port feeds the logic through its port buffer: new loads go behind that buffer.
proc buffered_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }
  return $net
}

# nets of the new netlist: created, or found in the layout
set new_nets [dict create]
set touched_nets [dict create]
proc net_of {reference} {
  global block new_nets touched_nets
  lassign $reference kind name pin
  switch $kind {
    eco {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the layout has no cell $name"
      }
      set net [output_net $inst $pin]
    }
    port {
      set net [buffered_port_net $name]
    }
    new_register {
      global new_register_nets
      return [dict get $new_register_nets $name]
    }
    default {
      error "eco: no net of kind $kind"
    }
  }
  return [isolated_net $net]
}

# The new loads of a start net hang on a buffer of their own, so that the start net gains one pin
# and no wire, and the paths that the release closed keep their timing.
set isolated_nets [dict create]
set added_cells {}
proc isolated_net {net} {
  global block db isolated_nets touched_nets added_cells report
  set name [$net getName]
  if {![dict exists $isolated_nets $name]} {
    set index [dict size $isolated_nets]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] "eco_isolation_$index"]
    set output [odb::dbNet_create $block "eco_isolated_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend added_cells $buffer
    dict set isolated_nets $name $output
    dict set touched_nets $name $net
    puts $report "added cell eco_isolation_$index BUFx2_ASAP7_75t_SL (new loads of $name)"
  }
  return [dict get $isolated_nets $name]
}

# new registers as scan flops, each with its own output net, and new clock gates, each with a
# clock buffer after it as the clock tree stage puts after the release's gates: the gates are weak,
# and a gate that drove its sixteen registers itself would give them a slew of 180 ps.
set new_registers [dict create]
set new_register_nets [dict create]
set new_gates [dict create]
foreach entry $eco_new_registers {
  lassign $entry key name master bank gate
  if {[string match ICG* $master]} {
    set index [dict size $new_gates]
    set cell [odb::dbInst_create $block [$db findMaster $master] [string map {\[ \\[ \] \\]} $name]]
    set buffer [odb::dbInst_create $block [$db findMaster $gate_buffer_master] "eco_gate_buffer_$index"]
    set gate_net [odb::dbNet_create $block "eco_gate_$index"]
    set net [odb::dbNet_create $block "eco_gclk_$index"]
    $gate_net setSigType CLOCK
    $net setSigType CLOCK
    [$cell findITerm GCLK] connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    dict set new_gates $key [list $cell $bank $buffer]
    dict set new_register_nets $key $net
    puts $report "added clock gate $name $master with eco_gate_buffer_$index $gate_buffer_master"
    continue
  }
  set twin [lindex [scan_twin $master] 0]
  # synchronizer flops are LVT, as in the release's scan swap
  if {[string match {*_sync.stage*} $name]} {
    regsub {_ASAP7_75t_\w+$} $twin {_ASAP7_75t_L} twin
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {\[ \\[ \] \\]} $name]]
  set net [odb::dbNet_create $block "eco_qn_[dict size $new_registers]"]
  [$flop findITerm QN] connect $net
  dict set new_registers $key [list $flop $bank $gate]
  dict set new_register_nets $key $net
  puts $report "added register $name $twin"
}

# The cones come on the fastest threshold. Synthesis sized them without wires, and the repair of a
# routed design below changes only a few cells in a round, while the ECO's cells sit on paths that
# the release closed with little slack.
set cell_index 0
foreach entry $eco_cells {
  lassign $entry source master pins
  set name "eco_cell_$cell_index"
  incr cell_index
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend added_cells $inst
  puts $report "added cell $name $master (from $source)"
}

# the changed inputs, with the old cone's net kept for the sweep
set dead_candidates {}
foreach entry $eco_targets {
  lassign $entry kind key name master pin reference
  set net [net_of $reference]
  if {$kind eq "new" && [dict exists $new_gates $key]} {
    set flop [lindex [dict get $new_gates $key] 0]
  } elseif {$kind eq "new"} {
    set flop [lindex [dict get $new_registers $key] 0]
  } else {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "eco: the layout has no register $name"
    }
  }
  set iterm [$flop findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend dead_candidates [$old getName]
    dict set touched_nets [$old getName] $old
  }
  $iterm connect $net
  puts $report "rewired $name/$pin"
}

# The repair takes every filler out. Those whose sites it leaves free go back as they were, so
# that the layout changes only where the repair did, and filler_placement fills the rest.
proc filler_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $places
}

proc restore_fillers {places} {
  global block db
  # the cells in place, as sorted x spans by row
  set row_ys {}
  foreach row [$block getRows] {
    lappend row_ys [lindex [$row getOrigin] 1]
  }
  set row_ys [lsort -integer -unique $row_ys]
  set first_y [lindex $row_ys 0]
  set pitch [expr {[lindex $row_ys 1] - $first_y}]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $first_y + $pitch - 1) / $pitch)}]
    for {set y [expr {$first_y + $first * $pitch}]} {$y < [$box yMax]} {incr y $pitch} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
  }
  set restored 0
  foreach place $places {
    lassign $place name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      # the spans that start before x_max; the last of them and its neighbours may overlap
      set list [dict get $spans $y]
      set low 0
      set high [llength $list]
      while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $list $middle 0] < $x_max} {
          set low [expr {$middle + 1}]
        } else {
          set high $middle
        }
      }
      for {set i [expr {$low - 1}]} {$i >= 0 && $i >= $low - 4} {incr i -1} {
        if {[lindex $list $i 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    }
  }
  return $restored
}

# Dead logic of the replaced cones goes, back to the first cell that still drives something.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells 0
while {[llength $dead_candidates] > 0} {
  set net [$block findNet [lindex $dead_candidates 0]]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict unset touched_nets [$net getName]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    continue
  }

  # A cell with another output that still drives something stays, such as a full adder whose
  # carry goes on while its sum is no longer read.
  set other_output_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
        && [has_loads [$iterm getNet]]} {
      set other_output_used 1
    }
  }
  if {$other_output_used} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "kept cell [$driver getName] [$master getName] (another output is still read)"
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  # A leaf buffer of the clock tree whose registers all went behind a new clock gate goes too.
  if {[$driver isDoNotTouch] || [$net isDoNotTouch]} {
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    puts $report "removed clock buffer [$driver getName] [$master getName] (its registers are behind a new clock gate)"
  } else {
    puts $report "removed cell [$driver getName] [$master getName] (its output drives nothing once the cone is replaced)"
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_cells
  foreach input $inputs {
    dict set touched_nets [$input getName] $input
    lappend dead_candidates [$input getName]
  }
}

# Places: each new cell at the mean of the drivers of its inputs and the loads of its outputs, a few
# rounds for chains of new cells. The other loads of an input net do not count, since on a
# high-fanout net such as the core reset they would pull the cell to the middle of the die.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
        lappend points [$peer getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

set movable $added_cells
dict for {key value} $new_registers {
  lappend movable [lindex $value 0]
}
dict for {key value} $new_gates {
  lappend movable [lindex $value 0] [lindex $value 2]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $movable {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
    $inst setPlacementStatus PLACED
  }
}

# A new register takes its clock and scan enable from a register of its bank: the nearest one
# behind the same clock gate, or on the free clock tree if the bank is free, whose leaf net has
# taken fewer than two new sinks, since a leaf with more breaks the clock slew limit. The new
# register goes into that register's chain just ahead of it.
proc clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set registers_by_base [dict create]
set registers_by_source [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set registers_by_base [lindex [split [string map {\\ ""} [$inst getName]] $] 0] $inst
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    dict lappend registers_by_source [clock_source $clock] $inst
  }
}

set new_sinks [dict create]
set chain_insertions {}
dict for {key value} $new_registers {
  lassign $value flop bank gate
  lassign [$flop getLocation] x y
  # A register behind a new clock gate only shares that gate's clock net in the new netlist, so
  # its scan enable and chain come from the gate's bank.
  if {[llength $bank] == 0 && $gate ne ""} {
    set bank [lindex [dict get $new_gates $gate] 1]
  }
  set reference ""
  foreach member $bank {
    if {[dict exists $registers_by_base $member]} {
      set reference [dict get $registers_by_base $member]
      break
    }
  }
  if {$reference eq ""} {
    error "eco: no register of the bank of $key is in the layout"
  }
  set source [clock_source [[$reference findITerm CLK] getNet]]
  set nearest ""
  set best 1e12
  foreach inst [dict get $registers_by_source $source] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$gate eq "" && [dict exists $new_sinks $leaf] && [dict get $new_sinks $leaf] >= 2} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "eco: no leaf of $source near $key has room for another sink"
  }
  if {$gate eq ""} {
    dict incr new_sinks [[[$nearest findITerm CLK] getNet] getName]
    set pins {CLK SE}
  } else {
    [$flop findITerm CLK] connect [dict get $new_register_nets $gate]
    set pins {SE}
  }
  foreach pin $pins {
    set net [[$nearest findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  set scan_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$nearest findITerm SI] connect [dict get $new_register_nets $key]
  dict set touched_nets [$scan_in getName] $scan_in
  lappend chain_insertions [list [string map {\\ ""} [$flop getName]] [string map {\\ ""} [$nearest getName]]]
  puts $report "clocked [$flop getName] from net [[[$flop findITerm CLK] getNet] getName] of [$nearest getName] (clock source $source)"
  puts $report "stitched [$flop getName] ahead of [$nearest getName]"
}

# A new clock gate takes its clock two stages above the leaves, from the input of the buffer that
# drives the leaf buffer nearest to it on its bank's clock: gate and buffer stand in for those two
# stages, and the registers keep about the arrival of the leaves around them. Its scan enable
# comes from the nearest register's.
set leaf_buffers [dict create]
dict for {source registers} $registers_by_source {
  foreach inst $registers {
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        dict set leaf_buffers $source [$iterm getInst] 1
      }
    }
  }
}
dict for {key value} $new_gates {
  lassign $value gate_cell bank gate_buffer
  lassign [$gate_cell getLocation] x y
  set reference ""
  foreach member $bank {
    if {[dict exists $registers_by_base $member]} {
      set reference [dict get $registers_by_base $member]
      break
    }
  }
  if {$reference eq ""} {
    error "eco: no register of the bank of $key is in the layout"
  }
  set source [clock_source [[$reference findITerm CLK] getNet]]
  set nearest ""
  set best 1e12
  foreach buffer [dict keys [dict get $leaf_buffers $source]] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} {
    error "eco: no leaf buffer of $source for $key"
  }
  set clock [[$nearest findITerm A] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set nearest [$iterm getInst]
      set clock [[$nearest findITerm A] getNet]
    }
  }
  [$gate_cell findITerm CLK] connect $clock
  dict set touched_nets [$clock getName] $clock
  set scan_enable "NULL"
  set best 1e12
  foreach inst [dict get $registers_by_source $source] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set scan_enable [[$inst findITerm SE] getNet]
    }
  }
  if {$scan_enable eq "NULL"} {
    error "eco: no scan register of $source for the scan enable of $key"
  }
  [$gate_cell findITerm SE] connect $scan_enable
  dict set touched_nets [$scan_enable getName] $scan_enable
  puts $report "clocked [$gate_cell getName] from net [$clock getName], the input of clock buffer [$nearest getName] (clock source $source)"
}

# Room for the new cells: the fillers around each place come out, and the legaliser moves only
# the new cells, since every start cell is locked.
set fillers [filler_index]
foreach inst $movable {
  lassign [$inst getLocation] x y
  free_sites fillers $x $y 3.0 0.3
}
lock_start_cells
detailed_placement
unlock_start_cells
foreach inst $movable {
  $inst setPlacementStatus PLACED
}

filler_placement $fill_cells
global_connect
check_placement

# what moved: nothing of the start but the removed cells' fillers
set moved 0
set gone 0
foreach name [dict keys $start_location] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
  } elseif {[$inst getLocation] ne [dict get $start_location $name]} {
    incr moved
    puts $report "moved [$inst getName]"
  }
}
puts "eco_change: [llength $movable] cells added ([dict size $new_registers] registers, [dict size $new_gates] clock gates), $removed_cells removed from replaced cones"
puts "eco_change: $moved start cells moved, $gone start cells gone (removed cones and fillers)"

# Routing: the nets whose pins changed lose their wires and are routed again with the new ones.
set rerouted 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched_nets [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched_nets [$net getName] $net
      incr rerouted
    }
  }
}
puts "eco_change: $rerouted nets to route"
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "routed again $name"
}

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/final/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
puts "eco_change: [mend_routing] router violations left"

# chain order with the new registers, for the shift check
write_chain_file $env(ECO_START_CHAINS) $build/final/scan_chains.txt $chain_insertions

# Repair on the extracted wires where timing or a limit misses, with every start cell locked, so
# that only new cells move. scan_en is free so that shift paths keep their hold.
read_clocked_sdc $env(FUNC_SDC)
extract_for_timing final
report_corners eco_start

# The cones came on the fastest threshold, ahead of the wires. Each cell of them whose paths keep
# their margins on the low threshold goes there, where it leaks about a fifth as much; the same
# footprint keeps the routing as it is.
proc raise_thresholds {cells setup_margin hold_margin} {
  global db
  set raised 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> stem]} {
      continue
    }
    set low [$db findMaster ${stem}_ASAP7_75t_L]
    if {$low eq "NULL" || [$low getWidth] != [$master getWidth]} {
      continue
    }
    set cell [get_cells [string map {\[ \\[ \] \\]} [$inst getName]]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    replace_cell $cell ${stem}_ASAP7_75t_L
    set keep 1
    foreach pin $outputs {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]
          || $setup < $setup_margin + 5 || $hold < $hold_margin} {
        set keep 0
      }
    }
    if {$keep} {
      incr raised
    } else {
      replace_cell $cell [$master getName]
    }
  }
  return $raised
}
puts "eco_change: [raise_thresholds $added_cells $setup_margin $hold_margin] of [llength $added_cells] ECO cells from SLVT to LVT"
report_corners eco_raised

set misses 0
foreach corner {slow fast} {
  if {[sta::worst_slack -max -corner $corner] < 0} {
    incr misses
  }
  if {[sta::worst_slack -min -corner $corner] < $hold_margin} {
    incr misses
  }
}
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
puts "eco_change: $misses kinds of miss on the extracted wires"
if {$misses > 0} {
  set kept_fillers [filler_places]
  remove_fillers
  lock_start_cells
  unset_case_analysis [get_ports scan_en]
  repair_eco_timing $setup_margin $hold_margin $platform/rcx_patterns.rules $route_bottom_layer \
    $route_top_layer
  set_case_analysis 0 [get_ports scan_en]
  unlock_start_cells
  puts "eco_change: [restore_fillers $kept_fillers] of [llength $kept_fillers] fillers back in their places"
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "eco_change: [mend_routing] router violations left after the repair"
}

save_stage final
close $report

extract_for_timing final
report_corners eco_change
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/final/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/final/hold_paths.rpt
report_design_area
puts "eco_change: [llength [$block getInsts]] instances"
