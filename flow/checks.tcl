# Checks on the placed design: constraints, macros and supplies; a fault stops the flow

# Run alone, the script loads the placed design and can spoil it on purpose (PLACE_CHECK_SPOIL = macro or
# supply), so that each check is seen to fail.
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  source flow/setup.tcl
  load_stage place
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set check_faults 0

proc check_report {name faults} {
  global check_faults
  if {[llength $faults] == 0} {
    puts "place: checks: 0 $name"
    return
  }
  puts "place: checks: FAIL: [llength $faults] $name"
  foreach fault [lrange $faults 0 19] {
    puts "place: checks:   $fault"
  }
  incr check_faults [llength $faults]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set spoil [expr {[info exists env(PLACE_CHECK_SPOIL)] ? $env(PLACE_CHECK_SPOIL) : ""}]
switch -- $spoil {
  "" {}
  macro {
    set inst [lindex $macros 0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 7}] $y
    puts "place: checks: spoiled: [$inst getName] moved 7 database units east"
  }
  supply {
    set inst [lindex $macros 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
        puts "place: checks: spoiled: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
        break
      }
    }
  }
  default {
    error "checks: unknown spoil '$spoil'"
  }
}

# constraints that match nothing
# The timer only warns about a name that matches nothing, so every object query is wrapped while
# the constraints are read again, and each empty answer is kept.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checks_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checks_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set status [catch {read_sdc $env(SDC_FILE)} message]
foreach query $queries {
  rename ::$query {}
  rename ::checks_$query ::$query
}
if {$status} {
  error "checks: $env(SDC_FILE) does not read: $message"
}
check_report "queries of $env(SDC_FILE) that match nothing" $unmatched

# unconstrained endpoints
# The timer lists an endpoint that only a set_max_delay bounds (the reset synchronizers) as
# unconstrained, so an endpoint counts only when it has no finite slack either.
set report [expr {[info exists env(PLACE_CHECK_DIR)] ? $env(PLACE_CHECK_DIR) : "$build/place"}]/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  set slack [expr {[llength $pins] ? [get_property [lindex $pins 0] slack_max] : "INF"}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend unconstrained $name
  }
}
close $handle
check_report "endpoints unconstrained" $unconstrained

# legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  check_report "placement faults" [list "check_placement: $message"]
} else {
  check_report "placement faults" {}
}

# macros inside the core, on the site and row grid, not overlapping
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name at ([microns [$box xMin]], [microns [$box yMin]]) lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend macro_faults "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the site and row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 11} {
  lappend macro_faults "[llength $macros] macros placed, 11 expected"
}
check_report "macro faults" $macro_faults

# supplies: every supply pin on its net, and the grid of each net in one piece
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message] || $message != 1} {
    lappend supply_faults "grid of [$net getName] is not connected: $message"
  }
}
check_report "supply faults" $supply_faults

if {$check_faults > 0} {
  error "checks: $check_faults faults in the placed design"
}
puts "place: checks: placed design passes"
