# Clock insertion and skew at one corner, against the Fersmite-PNT requirements, Targets
set check_name clock_report
source scripts/corner.tcl

set insertion_limit {core_clk 350.0 fwd_clk0 120.0 fwd_clk1 120.0 fwd_clk2 120.0 fwd_clk3 120.0}
set skew_limit 80.0
set misses {}
set figures [dict create]

set handle [open $report_dir/clock_$corner.txt w]
puts $handle "Clock insertion from the port and skew at corner $corner, parasitics from $parasitics"
puts $handle ""
puts $handle [format "%-9s %6s %6s %10s %10s %10s %6s  %s" clock flops macros "first (ps)" "last (ps)" "skew (ps)" limit "first and last flop"]

foreach {clock limit} $insertion_limit {
  set first 1e9
  set last -1e9
  set flop_first 1e9
  set flop_last -1e9
  set last_pin ""
  set first_pin ""
  set flops 0
  set macros 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set early [arrival $pin min_rise]
    set late [arrival $pin max_rise]
    if {$late > $last} {
      set last $late
      set last_pin [get_full_name $pin]
    }
    set first [expr {min($first, $early)}]

    # The SRAM clock pins are tapped ahead of their registers on purpose, so they count for
    # insertion but not for skew.
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
    } else {
      incr flops
      if {$early < $flop_first} {
        set flop_first $early
        set first_pin [get_full_name $pin]
      }
      set flop_last [expr {max($flop_last, $late)}]
    }
  }
  if {$flops == 0} {
    lappend misses "$clock has no registers"
    continue
  }
  set skew [expr {$flop_last - $flop_first}]
  puts $handle [format "%-9s %6d %6d %10.1f %10.1f %10.1f %6.0f  %s, %s" $clock $flops $macros $first $last $skew $limit $first_pin $last_pin]
  dict set figures $clock [list $last $skew]
  if {$last > $limit} {
    lappend misses [format "%s insertion %.1f ps over %.0f" $clock $last $limit]
  }
  if {$clock eq "core_clk" && $skew > $skew_limit} {
    lappend misses [format "core_clk skew %.1f ps over %.0f" $skew $skew_limit]
  }
}
puts $handle ""
puts $handle [expr {[llength $misses] ? "Missed: [join $misses {, }]" : "Every clock within its limits"}]

# Skew above is over every flop of a clock. The timer's figure counts only registers that share a
# path, and is kept beside it for comparison.
sta::redirect_string_begin
report_clock_skew -clock [get_clocks core_clk] -setup -digits 1
set timer_skew [sta::redirect_string_end]
puts $handle ""
puts $handle "core_clk skew between registers that share a path, from the timer (uncertainty included):"
puts $handle $timer_skew
close $handle

# one line: core_clk, then the worst forwarded clock
set forwarded_worst -1
set forwarded_clock ""
foreach clock {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3} {
  if {[dict exists $figures $clock] && [lindex [dict get $figures $clock] 0] > $forwarded_worst} {
    set forwarded_worst [lindex [dict get $figures $clock] 0]
    set forwarded_clock $clock
  }
}
if {![dict exists $figures core_clk] || $forwarded_clock eq ""} {
  puts "clock_report FAIL [join $misses {, }]"
  exit 1
}
lassign [dict get $figures core_clk] core_insertion core_skew
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts [format "clock_report %s core_clk insertion %.1f ps (limit 350), skew %.1f ps (limit 80), forwarded insertion %.1f ps on %s (limit 120), %s" \
  $verdict $core_insertion $core_skew $forwarded_worst $forwarded_clock $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
