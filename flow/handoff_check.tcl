# The block as one cell of its Liberty view, timed at every port against the flat block
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)
set view [expr {[info exists env(HANDOFF_VIEW)] && $env(HANDOFF_VIEW) ne "" ? $env(HANDOFF_VIEW) : "$handoff/pnt_${mode}_$corner.lib"}]
set label "$mode $corner: [file tail $view]"
source flow/handoff_ports.tcl

# One arc of the view stands for the paths to many registers and takes the worst of them, so the
# view may be a little pessimistic. An optimistic view would hide a miss at the top.
set optimism_limit 3.0
set pessimism_limit 10.0

# The resets are bounded from the pin with -ignore_clock_latency. The view can only give them a
# setup arc, which counts the clock tree inside the block, so it is optimistic by the insertion
# delay there and is not compared. scan_en is held by case analysis in every mode.
set unchecked {apb_rst_n core_rst_n scan_en}

read_liberty $view
read_liberty $env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $env(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
read_verilog $work/pnt_wrapper.v
link_design pnt_wrapper

# The view's clock-to-output arcs are nominal and its checks hold the derated clock tree, so the
# derates of the constraints apply to the cell as they do to the flat block.
read_sdc $work/model_$mode.sdc
set_propagated_clock [all_clocks]

set handle [open $work/flat_${mode}_$corner.txt]
set flat [split [string trim [read $handle]] \n]
close $handle
set view_ports [checked_ports]
set misses 0
set optimism 0.0
set pessimism 0.0
foreach line $flat {
  lassign $line name flat_setup flat_hold
  if {$name in $unchecked} {
    puts "handoff: $mode $corner $name not compared"
    continue
  }
  if {$name ni $view_ports} {
    puts "handoff: $mode $corner $name is not a port of the view, MISS"
    incr misses
    continue
  }
  set view_setup [port_slack $name max]
  set view_hold [port_slack $name min]
  set verdict ok
  foreach view_slack [list $view_setup $view_hold] flat_slack [list $flat_setup $flat_hold] {
    if {$view_slack eq "none" || $flat_slack eq "none"} {
      if {$view_slack ne $flat_slack} {
        set verdict MISS
      }
      continue
    }
    set gap [expr {$view_slack - $flat_slack}]
    set optimism [expr {max($optimism, $gap)}]
    set pessimism [expr {max($pessimism, -$gap)}]
    if {$gap > $optimism_limit || -$gap > $pessimism_limit} {
      set verdict MISS
    }
  }
  if {$verdict ne "ok"} {
    incr misses
  }
  puts [format "handoff: %s %s %-16s setup %8s flat %8s, hold %8s flat %8s, %s" \
    $mode $corner $name $view_setup $flat_setup $view_hold $flat_hold $verdict]
}

set summary [format "%s against the flat block on %d ports, up to %.2f ps optimistic and %.2f ps pessimistic" \
  $label [expr {[llength $flat] - [llength $unchecked]}] $optimism $pessimism]
if {$misses || ![llength $flat]} {
  puts "handoff: FAIL $summary, $misses ports outside $optimism_limit and $pessimism_limit ps or timed on one side only"
  exit 1
}
puts "handoff: PASS $summary"
