# Latency report and manifest of the hand-off folder; run by tclsh after the views are written
package require json

set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)
set layout $env(HANDOFF_FROM)
set latency_source $env(HANDOFF_LATENCY_REPORT)
set latency_limit 288

proc written {file} {
  clock format [file mtime $file] -format "%Y-%m-%d %H:%M UTC" -timezone :UTC
}

# first entry of the earliest and the latest clock tree path of a clock pin in a Liberty view
proc clock_tree {view clock} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set pin [string range $text $start $end]
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\[,\"\]" $pin -> value]} {
      error "no ${kind}_clock_tree_path of $clock in $view"
    }
    lappend found $value
  }
  return $found
}

# latency, from the testbench's figures in a sign-off report
set handle [open $latency_source]
set report [json::json2dict [read $handle]]
close $handle
set figures [dict get $report figures]
foreach name {bench_latency_cycles bench_min_latency_cycles bench_cycles_per_block} {
  if {![dict exists $figures $name]} {
    puts stderr "handoff: $latency_source has no figure $name"
    exit 1
  }
}
set bench_status [expr {[dict exists $report checks bench status] ? [dict get $report checks bench status] : "not run"}]
set latency [expr {int([dict get $figures bench_latency_cycles])}]
set latency_verdict [expr {$latency <= $latency_limit && $bench_status eq "pass" ? "PASS" : "FAIL"}]
set handle [open $handoff/latency.txt w]
puts $handle "Latency of the corrected bands, limit $latency_limit core_clk cycles"
puts $handle "Each figure counts core_clk cycles from the FIFO read of the last bin of block n+1 to the first"
puts $handle "corrected bin of block n at the east pins, over every band and block of the testbench's runs."
puts $handle ""
puts $handle [format "%-28s %s" "largest latency" $latency]
puts $handle [format "%-28s %s" "smallest latency" [expr {int([dict get $figures bench_min_latency_cycles])}]]
puts $handle [format "%-28s %s" "cycles per block" [expr {int([dict get $figures bench_cycles_per_block])}]]
puts $handle ""
puts $handle "$latency_verdict $latency cycles against $latency_limit"
puts $handle "From $latency_source, written [written $latency_source], where the testbench's check is $bench_status."
close $handle

# commit of the scripts and constraints that wrote the views
set commit [exec git rev-parse --short HEAD]
set changed [exec git status --porcelain -- rtl constraints flow scripts tools Makefile design.json]
set state [expr {$changed eq "" ? "clean" : "with uncommitted changes in [llength [split $changed \n]] files"}]

set lane_verdict [expr {[catch {exec grep {^lane_spread PASS} $work/checks/lane_spread.result}] ? "FAIL" : "PASS"}]

set files [list \
  pnt.gds "layout, streamed with the kit's cell layouts; the SRAMs stay abstract" $layout/pnt.gds \
  pnt.v "netlist of the final layout, fillers and taps left out" $layout/pnt.odb \
  pnt.lef "abstract: pins, M9 power pins, every occupied layer blocked" $layout/pnt.odb \
  pnt_SS.lib "timing view at SS, 0.63 V, 100 C" $layout/pnt.odb \
  pnt_TT.lib "timing view at TT" $layout/pnt.odb \
  pnt_FF.lib "timing view at FF" $layout/pnt.odb \
  pnt_SS.spef "parasitics, extracted here with the kit's rules, which are the same at every corner" $layout/pnt.odb \
  pnt_TT.spef "the same parasitics" $layout/pnt.odb \
  pnt_FF.spef "the same parasitics" $layout/pnt.odb \
  pnt_func.sdc "constraints of mode func as the layout is timed" $layout/pnt.odb \
  pnt_shift.sdc "constraints of mode shift as the layout is timed" $layout/pnt.odb \
  lane_spread.txt "data-to-clock spread of each lane at SS and FF, $lane_verdict" $layout/pnt.odb \
  latency.txt "latency measured in the testbench, $latency_verdict" $latency_source]

set handle [open $handoff/README.txt w]
puts $handle "Hand-off views of pnt for channel integration"
puts $handle ""
puts $handle "Written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -timezone :UTC] at commit $commit ($state)."
puts $handle "Layout: $layout/pnt.odb, written [written $layout/pnt.odb]."
puts $handle ""
puts $handle [format "%-16s %-13s %-21s %s" file sha256 "source written" contents]
foreach {name contents source} $files {
  if {![file exists $handoff/$name]} {
    puts stderr "handoff: $name is missing"
    exit 1
  }
  set digest [string range [lindex [exec sha256sum $handoff/$name] 0] 0 11]
  puts $handle [format "%-16s %-13s %-21s %s" $name $digest [written $source] $contents]
}
puts $handle ""
puts $handle "Clock insertion in the views, without derates, at zero slew on the clock port: earliest and latest clock pin of a register or macro (ps)"
puts $handle [format "  %-10s %-17s %s" clock SS FF]
foreach clock {core_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk} {
  set ranges {}
  foreach corner {SS FF} {
    lappend ranges [format "%.1f to %.1f" {*}[clock_tree $handoff/pnt_$corner.lib $clock]]
  }
  puts $handle [format "  %-10s %-17s %s" $clock {*}$ranges]
}
puts $handle ""
puts $handle "Check of the timing views against the flat block at each corner:"
foreach line [split [string trim [exec cat $work/view_check.txt]] \n] {
  puts $handle "  [regsub {^handoff: } $line {}]"
}
close $handle
puts "handoff: [expr {[llength $files] / 3}] files listed in $handoff/README.txt, latency $latency_verdict, lane spread $lane_verdict"
