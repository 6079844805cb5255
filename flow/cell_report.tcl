# Cells of the synthesized netlist by unit, against the plan (tclsh flow/cell_report.tcl NETLIST)
set netlist [lindex $argv 0]

# unit, instance pattern, copies, planned cells of one copy (Fersmite-PNT architecture, Data flow)
set units {
  pnt_rx_lane      {g_lane\[*\].u_lane*}     4 1400
  pnt_align        {u_align*}              1 300
  pnt_xcorr        {g_xcorr\[*\].u_xcorr*}   3 3300
  pnt_cordic       {u_cordic*}             1 1500
  pnt_smoother     {u_smoother*}           1 5000
  pnt_block_buffer {g_buffer\[*\].u_buffer*} 4 1200
  pnt_rotator      {g_rotator\[*\].u_rotator*} 3 2300
  pnt_output       {u_output*}             1 500
  pnt_regs         {u_regs*}               1 2500
  pnt_reset        {u_reset*}              1 300
}

set counts [dict create]
set flops [dict create]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  set unit top
  foreach {candidate pattern copies planned} $units {
    if {[string match $pattern $name]} {
      set unit $candidate
      break
    }
  }
  dict incr counts $unit
  if {[regexp {^(DFF|SDF)} $cell]} {
    dict incr flops $unit
  }
}
close $handle

puts [format "%-18s %6s %8s %8s %8s" unit copies cells flops planned]
set total 0
set total_planned 0
foreach {unit pattern copies planned} [concat $units {top * 1 0}] {
  set cells [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts [format "%-18s %6d %8d %8d %8d" $unit $copies $cells $flop_count [expr {$copies * $planned}]]
  incr total $cells
  incr total_planned [expr {$copies * $planned}]
}
puts [format "%-18s %6s %8d %8s %8d" total "" $total "" $total_planned]
