# Metal-only ECO on the routed release database: spare cells take the new functions as the map in
# ECO_MAP gives them, and only the nets whose pins changed are routed again. No cell is added,
# removed, moved or resized, and the fill stays.
source flow/corners.tcl

read_db $env(ECO_START_DB)
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $build/final/eco_changes.txt w]
puts $report "# spare cells and nets of the metal-only ECO, from flow/eco_metal.tcl"

# start cells, to compare at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc pin_of {reference} {
  set slash [string last / $reference]
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "eco_metal: no cell for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_metal: no pin for $reference"
  }
  return $iterm
}

# the map, with every INSTANCE/PIN source read from the start layout before any edit
set gates {}
set drives {}
set start_nets [dict create]
set map [open $env(ECO_MAP)]
while {[gets $map line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  switch [lindex $words 0] {
    gate {
      if {[llength $words] < 6 || [llength $words] % 2} {
        error "eco_metal: unread line: $line"
      }
      lappend gates [lrange $words 1 end]
      foreach {pin source} [lrange $words 4 end] {
        if {[string first / $source] >= 0} {
          set net [[pin_of $source] getNet]
          if {$net eq "NULL"} {
            error "eco_metal: $source has no net"
          }
          dict set start_nets $source $net
        }
      }
    }
    drive {
      if {[llength $words] != 3} {
        error "eco_metal: unread line: $line"
      }
      lappend drives [lrange $words 1 end]
    }
    default {
      error "eco_metal: unread line: $line"
    }
  }
}
close $map

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# spare cells take the gates
set gate_nets [dict create]
set used [dict create]
foreach gate $gates {
  set pins [lassign $gate label spare master]
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    error "eco_metal: $spare is not a spare cell of the layout"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco_metal: $spare is a [[$inst getMaster] getName], not a $master"
  }
  if {[dict exists $used $spare]} {
    error "eco_metal: $spare is mapped twice"
  }
  dict set used $spare $label
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_metal: $master has no pin $pin"
    }
    if {[dict exists $start_nets $source]} {
      set net [dict get $start_nets $source]
    } elseif {[dict exists $gate_nets $source]} {
      set net [dict get $gate_nets $source]
    } else {
      error "eco_metal: $label reads $source, which no earlier gate drives"
    }
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
      error "eco_metal: $spare/$pin is not tied low"
    }
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    error "eco_metal: $spare/Y is already connected"
  }
  set net [odb::dbNet_create $block "eco_$label"]
  $output connect $net
  dict set gate_nets $label $net
  touch $net
  $inst setDoNotTouch 1
}

foreach drive $drives {
  lassign $drive reference label
  if {![dict exists $gate_nets $label]} {
    error "eco_metal: $reference is driven by $label, which is no gate"
  }
  set iterm [pin_of $reference]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $gate_nets $label]
  puts $report "drive $reference from eco_$label"
}

# Each spare's distance to the cone: the farthest pin of the nets it joins.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set farthest 0.0
foreach spare [lsort [dict keys $used]] {
  set inst [$block findInst $spare]
  lassign [pin_point [$inst findITerm Y]] x y
  set reach 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [pin_point $other] ox oy
        set reach [expr {max($reach, (abs($ox - $x) + abs($oy - $y)) / double($dbu))}]
      }
    }
  }
  set farthest [expr {max($farthest, $reach)}]
  puts $report [format "spare %s %s as %s, %.1f um to the farthest pin it joins" $spare \
    [[$inst getMaster] getName] [dict get $used $spare] $reach]
}
puts [format "eco_metal: %d spare cells used, %d drives moved, farthest pin %.1f um" \
  [dict size $used] [llength $drives] $farthest]

# Routing: the touched nets lose their wires and are routed again.
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "routed again $name"
}
puts "eco_metal: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $build/final/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
puts "eco_metal: [mend_routing] router violations left"

# nothing placed may differ from the start
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    puts $report "cell changed or added: $name"
    incr differ
  }
}
incr differ [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
puts "eco_metal: $differ cells added, removed, moved or resized"
if {$differ} {
  error "eco_metal: the ECO changed $differ cells"
}

save_stage final
close $report

# timing on the extracted wires
read_clocked_sdc $env(FUNC_SDC)
extract_for_timing final
report_corners eco_metal
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach drive $drives {
  report_checks -to [string map {\[ \\[ \] \\]} [lindex $drive 0]] -format end
  report_checks -path_delay min -to [string map {\[ \\[ \] \\]} [lindex $drive 0]] -format end
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/final/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/final/hold_paths.rpt
