# Lane spread and latency reports of the hand-off against their limits; run by tclsh
lassign $argv lane_report latency_report
set spread_limit 50.0
set latency_limit 288
set faults {}

# lane spread: four lanes at each of SS and FF
set handle [open $lane_report]
set corner ""
set lanes {}
foreach line [split [read $handle] \n] {
  if {[regexp {^Corner (\w+),} $line -> corner]} {
    continue
  }
  if {[regexp {^Missed: (.*)} $line -> miss]} {
    lappend faults "$corner: $miss"
  }
  if {$corner ne "" && [regexp {^(\d+)\s+\d+\s+\S+\s+\S+\s+(\S+)\s} $line -> lane spread]} {
    dict set lanes $corner $lane $spread
    if {![string is double -strict $spread] || $spread > $spread_limit} {
      lappend faults "$corner: lane $lane spread $spread ps over $spread_limit"
    }
  }
}
close $handle
foreach corner {SS FF} {
  set count [expr {[dict exists $lanes $corner] ? [dict size [dict get $lanes $corner]] : 0}]
  if {$count != 4} {
    lappend faults "$corner: $count lanes reported, not 4"
  }
}
set worst [tcl::mathfunc::max 0 {*}[concat {*}[lmap {corner spreads} $lanes {dict values $spreads}]]]

# Latency: every figure of the report, from the testbench's "largest latency N" or the latency
# report's "largest N cycles" from the pins and "N cycles" from the FIFO read side.
set handle [open $latency_report]
set text [read $handle]
close $handle
set latencies [concat \
  [regexp -all -inline -line {^largest latency +(\d+)$} $text] \
  [regexp -all -inline -line {^From the lane pins: +largest (\d+) cycles} $text] \
  [regexp -all -inline -line {^From the FIFO read side: +(\d+) cycles} $text]]
set latencies [lmap {line figure} $latencies {set figure}]
if {![llength $latencies]} {
  lappend faults "no latency figure in $latency_report"
}
foreach figure $latencies {
  if {$figure > $latency_limit} {
    lappend faults "latency $figure cycles over $latency_limit"
  }
}
set latency [expr {[llength $latencies] ? [tcl::mathfunc::max {*}$latencies] : "none"}]
set fifo_latency [regexp -inline -line {^From the FIFO read side: +(\d+) cycles} $text]
set fifo_text [expr {[llength $fifo_latency] ? ", [lindex $fifo_latency 1] from the FIFO read side" : ""}]
if {[regexp -line {^(Result: )?FAIL.*$} $text line]} {
  lappend faults "the latency report says $line"
}

foreach fault $faults {
  puts "reports: $fault"
}
set summary "lane spread up to $worst ps (limit $spread_limit), latency $latency cycles$fifo_text (limit $latency_limit)"
if {[llength $faults]} {
  puts "reports: FAIL $summary"
  exit 1
}
puts "reports: PASS $summary"
