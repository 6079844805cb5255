# Data-to-clock arrival spread at the capture registers of each lane, at one corner, against the
# Fersmite-PNT requirements, Targets
set check_name lane_spread
source scripts/corner.tcl
set limit 50.0

# Data and clock are both measured from the forwarded edge at the pins, so the lane inputs change
# with that edge here.
for {set lane 0} {$lane < 4} {incr lane} {
  set ports [get_ports "rx${lane}_data* rx${lane}_valid rx${lane}_sob"]
  set_input_delay -clock fwd_clk$lane 0 $ports
}

set handle [open $report_dir/lane_spread_$corner.txt w]
set misses {}
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lowest 1e9
  set highest -1e9
  set registers 0
  set unmatched {}
  foreach port [get_ports "rx${lane}_data* rx${lane}_valid rx${lane}_sob"] {
    set captures 0
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set clock_early [arrival $clock_pin min_rise]
      set clock_late [arrival $clock_pin max_rise]
      set data_early [expr {min([arrival $pin min_rise], [arrival $pin min_fall])}]
      set data_late [expr {max([arrival $pin max_rise], [arrival $pin max_fall])}]

      # rising and falling data both count, against the clock arrival that widens the spread
      set low [expr {$data_early - $clock_late}]
      set high [expr {$data_late - $clock_early}]
      if {$low < $lowest} {
        set lowest $low
        set lowest_register [get_full_name $cell]
      }
      if {$high > $highest} {
        set highest $high
        set highest_register [get_full_name $cell]
      }
      incr captures
      incr registers
    }
    if {$captures == 0} {
      lappend unmatched [get_full_name $port]
    }
  }
  if {[llength $unmatched] || $registers == 0} {
    lappend misses "lane $lane: no capture register behind [join $unmatched {, }]"
    continue
  }
  set spread [expr {$highest - $lowest}]
  lappend lanes [list $lane $registers $lowest $highest $spread $lowest_register $highest_register]
  if {$spread > $limit} {
    lappend misses [format "lane %d %.1f ps" $lane $spread]
  }
}

puts $handle "Corner $corner, [file dirname $env(CHECK_DB)], parasitics from $parasitics"
puts $handle ""
puts $handle [format "%-4s %9s %13s %13s %11s %6s  %s" lane registers "lowest (ps)" "highest (ps)" "spread (ps)" limit "registers at the extremes"]
set worst -1
foreach row $lanes {
  lassign $row lane registers lowest highest spread lowest_register highest_register
  puts $handle [format "%-4d %9d %13.1f %13.1f %11.1f %6.0f  %s, %s" $lane $registers $lowest $highest $spread $limit $lowest_register $highest_register]
  if {$spread > $worst} {
    set worst $spread
    set worst_lane $lane
  }
}
foreach miss $misses {
  puts $handle "Missed: $miss"
}
close $handle

if {$worst < 0} {
  puts "lane_spread FAIL [join $misses {, }]"
  exit 1
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts [format "lane_spread %s %.1f ps on lane %d (limit 50), %s" $verdict $worst $worst_lane $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
