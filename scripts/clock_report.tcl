# Clock insertion and skew at one corner, against the Fersmite-PNT requirements, Targets
set check_name clock_report
source scripts/corner.tcl

set insertion_limit {core_clk 350.0 fwd_clk0 120.0 fwd_clk1 120.0 fwd_clk2 120.0 fwd_clk3 120.0}
set skew_limit 80.0
set misses {}
set figures [dict create]
set sram_pins {}
set sram_misses {}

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
      if {$clock eq "core_clk"} {
        lappend sram_pins $pin
      }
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
  if {$clock eq "core_clk"} {
    set core_sinks [list $first $last $flop_first $flop_last]
  }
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

# SRAM clock pins
# The clock stage aims each SRAM clock pin sram_clock_lead ahead of the mean late arrival at the
# registers that drive and capture the macro's own pins, each register counted once for every pin
# it reaches. The record takes the same mean here, with this corner and parasitics and without
# derates. It leaves the verdict alone, but a macro that cannot be measured fails the check.
source flow/settings.tcl

proc sram_register_arrivals {macro} {
  set arrivals {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "lib_pin_name == CLK"]
      if {[llength $clock_pin] == 1} {
        lappend arrivals [arrival $clock_pin max_rise]
      }
    }
  }
  return $arrivals
}

set flop_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_arrivals [arrival $pin max_rise]
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
puts $handle ""
puts $handle [format "SRAM clock pins of core_clk against the clock stage's aim, %.0f ps ahead of the mean late arrival" $sram_clock_lead]
puts $handle "at the registers on each macro's pins (error is arrival less aim, lead is the flip-flop mean less arrival)"
puts $handle ""
puts $handle [format "%-44s %9s %14s %9s %12s %10s %10s" macro registers "register (ps)" "aim (ps)" "arrival (ps)" "error (ps)" "lead (ps)"]
set flop_mean [expr {[llength $flop_arrivals] ? [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] : 0.0}]
set errors {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
  set macro [get_cells -of_objects $pin]
  set arrivals [sram_register_arrivals $macro]
  if {[llength $arrivals] == 0} {
    lappend sram_misses "no registers at the pins of [get_full_name $macro]"
    continue
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set aim [expr {$register_mean - $sram_clock_lead}]
  set late [arrival $pin max_rise]
  lappend errors [expr {$late - $aim}]
  puts $handle [format "%-44s %9d %14.1f %9.1f %12.1f %+10.1f %10.1f" [get_full_name $macro] [llength $arrivals] \
    $register_mean $aim $late [expr {$late - $aim}] [expr {$flop_mean - $late}]]
}
if {[llength $sram_pins] != $macro_count || $macro_count == 0} {
  lappend sram_misses "[llength $sram_pins] of $macro_count SRAM clock pins on core_clk"
}
if {[llength $sram_misses]} {
  puts $handle ""
  puts $handle "SRAM record incomplete: [join $sram_misses {, }]"
}
lappend misses {*}$sram_misses
if {[llength $errors] && [info exists core_sinks]} {
  lassign $core_sinks first last flop_first flop_last
  set absolute [lmap error $errors {expr {abs($error)}}]
  puts $handle ""
  puts $handle [format "SRAM error from %+.1f to %+.1f ps, largest %.1f ps; flip-flop mean arrival %.1f ps" \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] [tcl::mathfunc::max {*}$absolute] $flop_mean]
  puts $handle [format "core_clk skew over every sink, SRAM clock pins included: %.1f ps (first %.1f, last %.1f)" \
    [expr {$last - $first}] $first $last]
  puts $handle [format "core_clk skew over the flip-flops alone, as judged: %.1f ps (first %.1f, last %.1f)" \
    [expr {$flop_last - $flop_first}] $flop_first $flop_last]
  puts [format "sram record %s: error %+.1f to %+.1f ps, skew with SRAMs %.1f ps, flip-flops alone %.1f ps" $corner \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] [expr {$last - $first}] [expr {$flop_last - $flop_first}]]
}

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
puts [format "clock_report %s core_clk insertion %.1f ps (limit 350), skew %.1f ps (limit 80), forwarded insertion %.1f ps on %s (limit 120), %s%s" \
  $verdict $core_insertion $core_skew $forwarded_worst $forwarded_clock $parasitics \
  [expr {[llength $sram_misses] ? ", SRAM record: [join $sram_misses {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
