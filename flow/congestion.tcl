# Gcell usage of the routing stage's first global route, for flow/congestion_map.py
source flow/corners.tcl

proc fail {message} {
  puts "congestion FAIL $message"
  exit 1
}

# same database, constraints and global route as flow/route.tcl
load_stage cts
read_clocked_sdc $env(FUNC_SDC)
set block [ord::get_db_block]

global_route -congestion_report_file $build/route/congestion_map.rpt -verbose

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "global routing left no gcell grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set gcells [expr {[llength $columns] * [llength $rows]}]
if {$gcells == 0} {
  fail "the gcell grid is empty"
}

# routing layers of the flow
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $route_bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $route_top_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $bottom_level && $level <= $top_level} {
    lappend layers $layer
  }
}

# Values of every layer and gcell in one list, layer by layer, then by column and row.
proc grid_values {what} {
  global grid layers columns rows
  set values {}
  foreach layer $layers {
    for {set x 0} {$x < [llength $columns]} {incr x} {
      for {set y 0} {$y < [llength $rows]} {incr y} {
        lappend values [expr {int([$grid get$what $layer $x $y])}]
      }
    }
  }
  return $values
}

set capacity [grid_values Capacity]
set usage [grid_values Usage]

# guides crossing each gcell's edge to its east (horizontal layers) or north (vertical layers)
set crossings [lrepeat [llength $capacity] 0]
set layer_names [lmap layer $layers {$layer getName}]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set position [lsearch -exact $layer_names [[$guide getLayer] getName]]
    if {$position < 0} {
      continue
    }
    set box [$guide getBox]
    set x_low [lsearch -integer -sorted -bisect $columns [$box xMin]]
    set x_high [lsearch -integer -sorted -bisect $columns [expr {[$box xMax] - 1}]]
    set y_low [lsearch -integer -sorted -bisect $rows [$box yMin]]
    set y_high [lsearch -integer -sorted -bisect $rows [expr {[$box yMax] - 1}]]
    if {[[lindex $layers $position] getDirection] eq "HORIZONTAL"} {
      incr x_high -1
    } else {
      incr y_high -1
    }
    for {set x $x_low} {$x <= $x_high} {incr x} {
      for {set y $y_low} {$y <= $y_high} {incr y} {
        set index [expr {$position * $gcells + $x * [llength $rows] + $y}]
        lset crossings $index [expr {[lindex $crossings $index] + 1}]
      }
    }
  }
}

# The grid counts a blocked track as used. A second route with every net left out gives the
# blockage of macros, grid and pins alone, so the wires' demand is what the first route adds.
# That route also blocks the SRAM pins, which the first route opens to their nets, so there the
# count of guides is taken where it is larger. The count alone would miss the clock nets' wider
# wires.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0
set unrouted [grid_values Usage]

set demand {}
set blocked {}
set from_guides [lrepeat [llength $layers] 0]
set index 0
foreach used $usage empty $unrouted crossed $crossings {
  lappend demand [expr {max($used - $empty, $crossed)}]
  lappend blocked [expr {$used - [lindex $demand end]}]
  if {$crossed > $used - $empty} {
    set position [expr {$index / $gcells}]
    lset from_guides $position [expr {[lindex $from_guides $position] + 1}]
  }
  incr index
}

# per layer
set total_demand 0
foreach layer $layers from_guide $from_guides {
  set first [expr {[lsearch $layers $layer] * $gcells}]
  set last [expr {$first + $gcells - 1}]
  set tracks [tcl::mathop::+ {*}[lrange $capacity $first $last]]
  set blockage [tcl::mathop::+ {*}[lrange $blocked $first $last]]
  set wires [tcl::mathop::+ {*}[lrange $demand $first $last]]
  set total_demand [expr {$total_demand + $wires}]
  puts [format "congestion: %s %s, %d tracks, %d blocked, demand %d, from guides in %d gcells" \
    [$layer getName] [string tolower [$layer getDirection]] $tracks $blockage $wires $from_guide]
}
if {$total_demand <= 0} {
  fail "no routing demand in the gcell grid"
}

# gcells for the map, in um
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

set out [open $env(CONGESTION_GCELLS) w]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach layer $layers {
  puts $out "layer [$layer getName] [string tolower [$layer getDirection]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]\
      [um [$box xMax]] [um [$box yMax]]"
  }
}
set edges_x [concat $columns [$die xMax]]
set edges_y [concat $rows [$die yMax]]
for {set x 0} {$x < [llength $columns]} {incr x} {
  for {set y 0} {$y < [llength $rows]} {incr y} {
    set line [list gcell $x $y [um [lindex $edges_x $x]] [um [lindex $edges_y $y]] \
      [um [lindex $edges_x $x+1]] [um [lindex $edges_y $y+1]]]
    for {set index [expr {$x * [llength $rows] + $y}]} {$index < [llength $capacity]} {incr index $gcells} {
      lappend line [lindex $capacity $index] [lindex $blocked $index] [lindex $demand $index]
    }
    puts $out $line
  }
}
close $out
puts "congestion: [llength $layers] layers, [llength $columns] x [llength $rows] gcells"
