# Setup endpoints short of a margin at SS, grouped by the register they end at, with the worst
# path of each group taken apart: launch (clock-to-output), data, cells, wire and clock skew.
# WALL_DB names a stage database, WALL_SDC the constraints, WALL_SPEF extracted wires (else the
# placement estimate), WALL_MARGIN the slack in ps below which an endpoint is listed.
set db $env(WALL_DB)
set sdc $env(WALL_SDC)
set margin [expr {[info exists env(WALL_MARGIN)] ? $env(WALL_MARGIN) : 0.0}]
set report $env(WALL_REPORT)
set platform $env(PLATFORM_DIR)

# slow corner libraries
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
read_db $db

# A database with a clock tree is timed with propagated clocks, as sign-off times it.
set has_tree [expr {[llength [get_cells -quiet -hierarchical *clk_buf*]] + [llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
if {[info exists env(WALL_PROPAGATED)]} {
  set has_tree $env(WALL_PROPAGATED)
}
set clock_tree_built $has_tree
set sta_crpr_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $sdc
if {$has_tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists env(WALL_SPEF)] && $env(WALL_SPEF) ne ""} {
  read_spef $env(WALL_SPEF)
  set wires "extracted ($env(WALL_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

proc cell_type {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc register_name {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub {_reg$} $name {} name
  return $name
}

proc clock_arrival {pin} {
  if {[$pin is_top_level_port]} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
  if {[llength $clock_pin] != 1} {
    return 0.0
  }
  set value [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 0.0
  }
  return $value
}

# stages of the data path, as in the worst path tables
proc path_stages {end} {
  set points [get_property $end points]
  set cells 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $previous}]
      } else {
        incr cells
      }
    }
    set previous $arrival
  }
  set first [get_property [lindex $points 0] arrival]
  return [list $first [expr {$previous - $first}] $cells $wire]
}

set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
set groups [dict create]
foreach end $ends {
  set end_pin [get_property [lindex [get_property $end points] end] pin]
  set key [expr {[$end_pin is_top_level_port] ? "port [get_full_name $end_pin]" : [register_name $end_pin]}]
  set slack [get_property $end slack]
  if {![dict exists $groups $key] || $slack < [dict get $groups $key slack]} {
    dict set groups $key slack $slack
    dict set groups $key end $end
  }
  dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
}

# endpoints by unit
set units [dict create]
dict for {key info} $groups {
  set unit [lindex [split $key .] 0]
  dict incr units $unit [dict get $info count]
}

set handle [open $report w]
puts $handle [format "Setup at SS on %s with %s, %s clocks, constraints %s" $db $wires \
  [expr {$has_tree ? "propagated" : "ideal"}] $sdc]
puts $handle [format "worst slack %.1f ps, %d endpoints under %.1f ps in %d registers" [sta::worst_slack -max] \
  [llength $ends] $margin [dict size $groups]]
puts $handle ""
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $handle [format "  %5d  %s" $count $unit]
}
puts $handle ""
puts $handle [format "%-52s %5s %7s %6s %6s %5s %6s %6s  %-22s %s" "end register" count slack launch data cells wire skew "start cell" start]
set order [lsort -stride 2 -index 1 -command {apply {{a b} {
  expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}
}}} $groups]
foreach {key info} $order {
  set end [dict get $info end]
  set start_pin [get_property [lindex [get_property $end points] 0] pin]
  set end_pin [get_property [lindex [get_property $end points] end] pin]
  lassign [path_stages $end] first data cells wire
  if {$has_tree} {
    set launch [clock_arrival $start_pin]
    set capture [clock_arrival $end_pin]
  } else {
    set launch 0.0
    set capture 0.0
  }
  set start_cell [expr {[$start_pin is_top_level_port] ? "port" : [string map {_ASAP7_75t {}} [cell_type $start_pin]]}]
  puts $handle [format "%-52s %5d %7.1f %6.1f %6.1f %5d %6.1f %6.1f  %-22s %s" $key [dict get $info count] \
    [dict get $info slack] [expr {$first - $launch}] $data $cells $wire [expr {$capture - $launch}] $start_cell \
    [get_full_name $start_pin]]
}
close $handle
puts "timing_wall: [llength $ends] endpoints in [dict size $groups] registers, report $report"
