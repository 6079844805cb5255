# Scan chains ordered again once the clock trees are built (sourced by the clock-tree stage).
#
# The chains are stitched by location after global placement, before any clock tree exists. A link
# between two flops of different leaves of the tree then sees the skew between those leaves, and
# where the capturing leaf's clock comes later than the launching leaf's by more than the link's
# clock-to-output, the hold repair puts a buffer on it. In release 2.2's first layout 253 of the
# 362 hold buffers sat on such links, every one between leaves of different clock gates.
#
# Each chain keeps its flops, its scan ports and its place in the floorplan. Its flops are sorted
# into bands of scan_order_band ps of early clock arrival, from the chain's latest arrival down, and
# within a band they go by location on the serpentine of the stitch, every second band backwards. A link inside a band then sees
# at most the band's width of skew against it, and a link from one band to the next goes from a
# later clock to an earlier one, which only helps hold. The last flop is again no first
# synchronizer stage.

# serpentine key: column of the given width, up one column and down the next
proc serpentine_key {x y column_width} {
  set column [expr {int($x / $column_width)}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

proc serpentine_sort {items column_width} {
  # items: {name x y}
  set keyed {}
  foreach item $items {
    lassign $item name x y
    lassign [serpentine_key $x $y $column_width] column key
    lappend keyed [list $column $key $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# chains of the stitch: a list of {index domain flop_names}
proc read_chain_file {path} {
  set handle [open $path]
  set chains {}
  set current {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
      if {$current ne ""} {
        lappend chains $current
      }
      set current [list $index $domain {} $length]
    } elseif {[string match "  *" $line]} {
      lset current 2 [concat [lindex $current 2] [list [string trim $line]]]
    }
  }
  if {$current ne ""} {
    lappend chains $current
  }
  close $handle
  foreach chain $chains {
    lassign $chain index domain names length
    if {[llength $names] != $length} {
      error "scan order: chain $index of $path lists [llength $names] flops, its header $length"
    }
  }
  return $chains
}

# The load that scan_out takes from the chain's last flop: the port itself, or the input of the
# first of the buffers that drive it (a port buffer, and a buffer that a repair put on the flop's
# output). A buffer whose output also feeds other logic stays with the flop, since moving its input
# would hand that logic the new last flop's output (run 22: a slew buffer that fed both scan_out[5]
# and a macro's write data).
proc scan_out_sink {block index last_flop} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set tail [[$last_flop findITerm QN] getNet]
  set net [$port getNet]
  set sink [list port $port]
  set movable 1
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq $tail} {
      return $sink
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set input [$buffer findITerm A]
        if {[string match BUF* [[$buffer getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all -inline -not \
      [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]}]
    if {$loads > 1} {
      set movable 0
    }
    if {$movable} {
      set sink [list iterm $next]
    }
    set net [$next getNet]
  }
  error "scan order: scan_out\[$index\] is not driven by [$last_flop getName] or buffers behind it"
}

proc order_scan_chains {chain_in chain_out band} {
  global async_reset_ports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [read_chain_file $chain_in]
  set handle [open $chain_out w]
  puts $handle "# chain clock length, then the flops from scan_in to scan_out; every stage inverts (SI from QN)"
  puts $handle "# ordered by clock leaf after the clock tree (flow/scan_order.tcl); generated file"
  set total_rises 0
  foreach chain $chains {
    lassign $chain index domain names
    # the stitch's columns: 10 um over the core, 5 um in the lanes and the register file
    set column_width [expr {$domain eq "core_clk" ? 10000 : 5000}]
    set flops [lmap name $names {
      set inst [$block findInst [string map {\\ ""} $name]]
      if {$inst eq "NULL"} {
        error "scan order: no flop $name of chain $index"
      }
      set inst
    }]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set head [[$first findITerm SI] getNet]
    set sink [scan_out_sink $block $index $last]

    # each flop's early clock arrival, and the chain's latest
    set leaves [dict create]
    set arrival_of [dict create]
    set latest -1e9
    foreach flop $flops {
      dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "scan order: no clock arrival at [$flop getName]/CLK"
      }
      dict set arrival_of $flop $arrival
      set latest [expr {max($latest, $arrival)}]
    }
    # bands from the latest arrival down, each on the stitch's serpentine
    set by_band [dict create]
    foreach flop $flops {
      lassign [$flop getLocation] x y
      dict lappend by_band [expr {int(($latest - [dict get $arrival_of $flop]) / $band)}] [list $flop $x $y]
    }
    set order {}
    set arrivals {}
    # every second band runs the serpentine backwards, so that it starts near where the last ended
    set position 0
    foreach band_index [lsort -integer [dict keys $by_band]] {
      set run [serpentine_sort [dict get $by_band $band_index] $column_width]
      if {$position % 2} {
        set run [lreverse $run]
      }
      incr position
      foreach flop $run {
        lappend order $flop
        lappend arrivals [dict get $arrival_of $flop]
      }
    }

    # the last flop is no first synchronizer stage
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![first_sync_stage [lindex $order $i] $domain $async_reset_ports]} {
        break
      }
    }
    if {$i < 0} {
      error "scan order: every flop of chain $index is a first synchronizer stage"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    set arrivals [concat [lreplace $arrivals $i $i] [list [lindex $arrivals $i]]]

    # rises of the early clock arrival along the chain, against the band
    set rises 0
    for {set i 1} {$i < [llength $arrivals]} {incr i} {
      if {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]] > $band} {
        incr rises
      }
    }
    incr total_rises $rises

    # stitch: head net into the first SI, each QN into the next SI, the last QN to scan_out
    set length_before 0
    set length_after 0
    set previous $head
    foreach flop $order {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    # a port buffer is held against change, so it is freed for the move and held again
    lassign $sink kind object
    set held 0
    if {$kind eq "iterm"} {
      set held [[$object getInst] isDoNotTouch]
      [$object getInst] setDoNotTouch 0
    }
    $object disconnect
    $object connect $previous
    if {$held} {
      [$object getInst] setDoNotTouch 1
    }
    foreach pair [list [list $flops length_before] [list $order length_after]] {
      lassign $pair list name
      set sum 0
      for {set i 1} {$i < [llength $list]} {incr i} {
        lassign [[lindex $list [expr {$i - 1}]] getLocation] x1 y1
        lassign [[lindex $list $i] getLocation] x2 y2
        set sum [expr {$sum + abs($x1 - $x2) + abs($y1 - $y2)}]
      }
      set $name [expr {double($sum) / $dbu}]
    }
    puts [format "scan order: chain %d on %s, %d flops on %d leaves in %d bands of %g ps, %d links rise by more, link length %.0f um (stitch %.0f um)" \
      $index $domain [llength $order] [dict size $leaves] [dict size $by_band] $band $rises $length_after $length_before]
    puts $handle "chain $index $domain [llength $order]"
    foreach flop $order {
      puts $handle "  [$flop getName]"
    }
  }
  close $handle
  puts "scan order: $total_rises links rise by more than $band ps"
}
