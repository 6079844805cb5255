# Placed pnt against the floorplan and scan targets of the specification (Fersmite-PNT requirements,
# Targets, and the plan's Floorplan and Clocks and modes sections).
source [expr {[info exists env(CHECK_SETTINGS)] ? $env(CHECK_SETTINGS) : "flow/settings.tcl"}]

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
set db_file [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$env(BUILD_DIR)/place/pnt.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "check FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "check pass: $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# settings
set top_layer [lindex [split $signal_layers -] 1]
set top_clock_layer [lindex [split $clock_layers -] 1]
foreach {name layer} [list signal $top_layer clock $top_clock_layer] {
  if {![regexp {^M([0-9])$} $layer -> level] || $level > 7} {
    fail "$name routing reaches $layer, above M7"
  } else {
    pass "$name routing up to $layer"
  }
}
# outline and starting utilization of each product, from the plan; repair may add up to 4 points
set product [expr {[info exists env(PRODUCT)] ? $env(PRODUCT) : "pnt"}]
set outlines {
  pnt {die {168.264 218.700} name released start 53.0}
  pnt_compact {die {151.902 197.370} name compact start 65.3}
}
if {![dict exists $outlines $product]} {
  fail "no outline known for product $product"
  set product pnt
}
set outline [dict get $outlines $product]
if {$die_size ne [dict get $outline die]} {
  fail "die set to $die_size, not the [dict get $outline name] [join [dict get $outline die] { x }] um"
}
if {$scan_chain_count != 16} {
  fail "$scan_chain_count scan chains set, not 16"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - 1.3) > 0.01} {
  fail [format "die %.3f x %.3f um is %.3f high for 1 wide, not 1.3" $die_width $die_height $aspect]
} else {
  pass [format "die %.3f x %.3f um, %.3f high for 1 wide" $die_width $die_height $aspect]
}

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
set start [dict get $outline start]
if {$utilization < $start - 0.5 || $utilization > $start + 4.0} {
  fail [format "utilization %.2f%% is off the %g%% start (%g to %g allowed after repair)" $utilization $start \
    [expr {$start - 0.5}] [expr {$start + 4.0}]]
} else {
  pass [format "utilization %.2f%%" $utilization]
}

# macros
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_height [microns [$core dy]]
set middle_width [expr {4 * 16.72 + 2 * 10.0 + 1.0 + 2 * 1.0}]
set middle_left [expr {($core_left + $core_right - $middle_width) / 2.0}]
set middle_right [expr {$middle_left + $middle_width}]
set lane_height [expr {$core_height / 4.0}]
set buffers {}
set correlators {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is turned ($orient)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 1000 || [$halo yMin] < 1000 || [$halo xMax] < 1000 || [$halo yMax] < 1000} {
    fail "$name has no halo of 1 um on every side"
  }
  if {$master eq "fakeram_256x128" && [regexp {g_buffer\[([0-3])\]} $name -> band]} {
    lappend buffers [list $band $name $inst]
  } elseif {$master eq "fakeram_32x46" && [regexp {g_xcorr\[([0-2])\]} $name -> k]} {
    lappend correlators [list $k $name $inst]
  } else {
    fail "$name ($master) is no buffer or correlator store"
  }
}
if {[llength $buffers] != 8 || [llength $correlators] != 3} {
  fail "[llength $buffers] buffer macros and [llength $correlators] correlator stores, not 8 and 3"
}

# buffer pairs: bands 0 and 1 north, 2 and 3 south, west one mirrored, 10 um channel between
for {set band 0} {$band < 4} {incr band} {
  set pair [lsort -index 1 -dictionary [lsearch -all -inline -index 0 $buffers $band]]
  if {[llength $pair] != 2} {
    fail "band $band has [llength $pair] buffer macros"
    continue
  }
  set before $failures
  set west [lindex $pair 0 2]
  set east [lindex $pair 1 2]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "band $band: pins do not face the channel ([$west getOrient] west, [$east getOrient] east)"
  }
  if {abs($channel - 10.0) > 0.5} {
    fail [format "band %d: channel %.2f um, not 10" $band $channel]
  }
  foreach box [list $west_box $east_box] {
    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set north [expr {$centre_y > $core_top - $core_height / 2.0}]
    if {$north != ($band < 2)} {
      fail "band $band: a buffer macro is in the wrong row"
    }
    if {[microns [$box xMin]] < $middle_left - 0.5 || [microns [$box xMax]] > $middle_right + 0.5} {
      fail "band $band: a buffer macro lies outside the middle"
    }
  }
  if {$failures == $before} {
    pass [format "band %d buffer pair, channel %.2f um" $band $channel]
  }
}

# correlator stores in the west strip, on the boundary between lanes k and k+1
foreach item $correlators {
  lassign $item k name inst
  set box [$inst getBBox]
  set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set boundary [expr {$core_top - ($k + 1) * $lane_height}]
  if {[microns [$box xMax]] > $middle_left || abs($centre_y - $boundary) > $lane_height / 4.0} {
    fail [format "correlator %d store at (%.1f, %.1f) is off the west strip's lane boundary %.1f" \
      $k [microns [$box xMin]] $centre_y $boundary]
  } else {
    pass "correlator $k store on the boundary of lanes $k and [expr {$k + 1}]"
  }
}

# keep-outs: no row and no cell within a macro's halo
set keepouts {}
foreach item [concat $buffers $correlators] {
  set box [[lindex $item 2] getBBox]
  lappend keepouts [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
    [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}] [lindex $item 1]]
}
proc overlaps {box keepout} {
  lassign $keepout x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set intruders 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders rows or cells inside macro halos"
} else {
  pass "macro halos free of rows and cells"
}

# pins by edge, lanes north to south with their clock in the middle
set lane_pins [dict create]
set before $failures
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edges {}
  if {$x < 0.5} {lappend edges west}
  if {$x > $die_width - 0.5} {lappend edges east}
  if {$y < 0.5} {lappend edges south}
  if {$y > $die_height - 0.5} {lappend edges north}
  switch -regexp -matchvar match $name {
    {^(rx([0-3])_.*|fwd_clk([0-3]))$} {set expected west; set lane [lindex $match 2][lindex $match 3]; dict lappend lane_pins $lane [list $name $y]}
    {^(out[0-3]_data.*|out_valid|out_sob)$} {set expected east}
    {^apb_(clk|p.*|irq)$} {set expected north}
    default {set expected south}
  }
  if {$expected ni $edges} {
    fail [format "pin %s at (%.2f, %.2f) is not on the %s edge" $name $x $y $expected]
  }
  if {$expected eq "west"} {
    if {$y > $core_top - $lane * $lane_height + 0.5 || $y < $core_top - ($lane + 1) * $lane_height - 0.5} {
      fail [format "pin %s at y %.2f is outside lane %d" $name $y $lane]
    }
  }
  if {$name eq "core_clk" && $x < $die_width - 10.0} {
    fail [format "core_clk at x %.2f is not at the southeast corner" $x]
  }
}
dict for {lane pins} $lane_pins {
  set ys [lsort -real [lmap pin $pins {lindex $pin 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set clock_y [lindex [lsearch -inline -index 0 $pins fwd_clk$lane] 1]
  if {$clock_y eq "" || abs($clock_y - $middle) > 1.0} {
    fail "fwd_clk$lane is not in the middle of its lane's pins"
  }
}
if {$failures == $before} {
  pass "every pin on its edge, lanes in order"
}

# scan chains, traced through the netlist from scan_in to scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops and buffers that a net feeds through its SI pins, looking through repair buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc first_stage {flop domain} {
  global async_reset_ports
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_reset_ports} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[clock_port [[$inst findITerm CLK] getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# lane write sides: every fwd_clk register in its lane's rows of the west strip
set row_tolerance 0.3
set lane_registers [dict create]
set strays [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {![regexp {^fwd_clk([0-3])$} [clock_port [$clock_pin getNet]] -> lane]} {
    continue
  }
  dict incr lane_registers $lane
  set box [$inst getBBox]
  set top [expr {$core_top - $lane * $lane_height + $row_tolerance}]
  set bottom [expr {$core_top - ($lane + 1) * $lane_height - $row_tolerance}]
  if {[microns [$box yMax]] > $top || [microns [$box yMin]] < $bottom || [microns [$box xMax]] > $middle_left} {
    dict lappend strays $lane [format "%s at (%.1f, %.1f)" [string map {\\ {}} [$inst getName]] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $lane_registers $lane]} {
    fail "lane $lane has no fwd_clk$lane registers"
  } elseif {[dict exists $strays $lane]} {
    set found [dict get $strays $lane]
    fail [format "%d of %d fwd_clk%d registers lie outside lane %d of the west strip, such as %s" \
      [llength $found] [dict get $lane_registers $lane] $lane $lane [lindex $found 0]]
  } else {
    pass "[dict get $lane_registers $lane] fwd_clk$lane registers in lane $lane of the west strip"
  }
}

set expected_domains {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk}
for {set i 5} {$i < 16} {incr i} {
  lappend expected_domains core_clk
}
set chained [dict create]
set lengths {}
set before $failures
for {set i 0} {$i < 16} {incr i} {
  set domain [lindex $expected_domains $i]
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $i has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set broken 0
  while {![reaches_port $net "scan_out\[$i\]"]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $i breaks after $length flops ([llength $loads] scan loads)"
      set broken 1
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $chained $flop]} {
      fail "chain $i meets [$flop getName] a second time"
      set broken 1
      break
    }
    dict set chained $flop $i
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail "chain $i ($domain) holds [$flop getName] on '$clock'"
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $i ends at [$flop getName], whose output is open"
      set broken 1
      break
    }
  }
  if {!$broken && $last ne "" && [first_stage $last $domain]} {
    fail "chain $i ends on the first stage of a synchronizer ([$last getName])"
  }
  if {!$broken && $length == 0} {
    fail "chain $i is empty"
  }
  lappend lengths $length
}
# Spare flops stay out of the chains: their inputs are tied and their clock pins too.
set flops 0
set spares 0
set plain {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && [regexp {^spare_\d+_\d+$} [$inst getName]]} {
    incr spares
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $master]} {
    incr flops
    if {![dict exists $chained $inst]} {
      lappend unchained [$inst getName]
    }
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are no scan flops, such as [lrange $plain 0 2]"
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, such as [lrange $unchained 0 2]"
}
if {$failures == $before} {
  pass "scan chains of $lengths flops, $flops scan flops in all, $spares spare flops outside them"
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
