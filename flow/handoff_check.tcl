# The block as one cell of its Liberty view and abstract, timed at its ports against the flat block
set corner $env(HANDOFF_CORNER)
set platform $env(PLATFORM_DIR)
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)
set view [expr {[info exists env(HANDOFF_VIEW)] && $env(HANDOFF_VIEW) ne "" ? $env(HANDOFF_VIEW) : "$handoff/pnt_$corner.lib"}]
# A view may be a little pessimistic, where one arc stands for the paths to many registers, and
# hardly optimistic at all.
set optimism_limit 3.0
set pessimism_limit 10.0

read_lef [lindex $env(LEF_FILES) 0]
read_lef $handoff/pnt.lef
read_liberty $view
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_verilog $work/pnt_wrapper.v
link_design pnt_wrapper

read_sdc $work/model.sdc
set_propagated_clock [all_clocks]

# The view's clock-to-output arcs are nominal and its checks hold the derated clock tree, so the
# derates of the constraints apply to the cell as they do to the flat block.
source flow/handoff_ports.tcl
set handle [open $work/flat_$corner.txt]
set misses 0
set optimism 0.0
set pessimism 0.0
while {[gets $handle line] >= 0} {
  lassign $line name flat_setup flat_hold
  set port [get_ports $name]
  set view_setup [port_slack $port max]
  set view_hold [port_slack $port min]
  set verdict ok
  foreach gap [list [expr {$view_setup - $flat_setup}] [expr {$view_hold - $flat_hold}]] {
    set optimism [expr {max($optimism, $gap)}]
    set pessimism [expr {max($pessimism, -$gap)}]
    if {$gap > $optimism_limit || -$gap > $pessimism_limit} {
      set verdict MISS
    }
  }
  if {$verdict ne "ok"} {
    incr misses
  }
  puts [format "handoff: %s %-14s setup %8.2f flat %8.2f, hold %8.2f flat %8.2f, %s" \
    $corner $name $view_setup $flat_setup $view_hold $flat_hold $verdict]
}
close $handle

set summary [format "%s: %s against the flat block, up to %.2f ps optimistic and %.2f ps pessimistic" \
  $corner [file tail $view] $optimism $pessimism]
if {$misses} {
  puts "handoff: FAIL $summary, $misses ports outside $optimism_limit and $pessimism_limit ps"
  exit 1
}
puts "handoff: PASS $summary"
