# Latency report of the hand-off from the testbench's figures in a sign-off report; run by tclsh
package require json
lassign $argv source target
set limit 288

set handle [open $source]
set report [json::json2dict [read $handle]]
close $handle
set figures [dict get $report figures]
foreach name {bench_latency_cycles bench_min_latency_cycles bench_cycles_per_block} {
  if {![dict exists $figures $name]} {
    puts stderr "handoff: $source has no figure $name"
    exit 1
  }
}
set bench_status [expr {[dict exists $report checks bench status] ? [dict get $report checks bench status] : "not run"}]
set latency [expr {int([dict get $figures bench_latency_cycles])}]
set verdict [expr {$latency <= $limit && $bench_status eq "pass" ? "PASS" : "FAIL"}]
set written [clock format [file mtime $source] -format "%Y-%m-%d %H:%M UTC" -timezone :UTC]

set handle [open $target w]
puts $handle "Latency of the corrected bands, limit $limit core_clk cycles"
puts $handle "Each figure counts core_clk cycles from the last bin of block n+1 at the lane pins to the first"
puts $handle "corrected bin of block n at the east pins, over every band and block of the testbench's runs."
puts $handle "Counted from the pins, it includes the capture and FIFO transit, so it over-states the latency"
puts $handle "against the limit's reference at the FIFO read."
puts $handle ""
puts $handle [format "%-28s %s" "largest latency" $latency]
puts $handle [format "%-28s %s" "smallest latency" [expr {int([dict get $figures bench_min_latency_cycles])}]]
puts $handle [format "%-28s %s" "cycles per block" [expr {int([dict get $figures bench_cycles_per_block])}]]
puts $handle ""
puts $handle "$verdict $latency cycles against $limit"
puts $handle "From $source, written $written, where the testbench's check is $bench_status."
close $handle
puts "handoff: latency $latency cycles, $verdict"
