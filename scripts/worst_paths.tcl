# Worst setup paths at SS or worst hold paths at FF of one mode, on the final layout with the
# sign-off run's parasitics
set check_name worst_paths
set mode $env(PATHS_MODE)
set corner $env(CHECK_CORNER)
set platform $env(PLATFORM_DIR)
set report_dir $env(CHECK_REPORT_DIR)
file mkdir $report_dir
set path_count 5
set sdc $env(PATHS_SDC)

proc fail {text} {
  global check_name
  puts "$check_name FAIL $text"
  exit 1
}

# libraries of the corner, every Vt, with the macros' views
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
if {![file readable $sdc]} {
  fail "$mode $corner: no constraints $sdc"
}
read_db $env(CHECK_DB)

# sign-off SPEF of this corner, named by the corner in its path and newer than the layout
proc spef_files {dir depth} {
  set files [glob -nocomplain -types f $dir/*.spef]
  if {$depth > 0} {
    foreach sub [glob -nocomplain -types d $dir/*] {
      lappend files {*}[spef_files $sub [expr {$depth - 1}]]
    }
  }
  return $files
}

set signoff_dir $env(CHECK_SIGNOFF_DIR)
set corner_names [dict get {SS {ss slow} FF {ff fast}} $corner]
set found {}
foreach file [spef_files $signoff_dir 4] {
  set words [split [string tolower [string range $file [string length $signoff_dir] end]] {/._-}]
  foreach name $corner_names {
    if {$name in $words && [file mtime $file] >= [file mtime $env(CHECK_DB)]} {
      lappend found $file
      break
    }
  }
}
if {[llength $found] != 1} {
  fail "$mode $corner: [llength $found] SPEF files of corner $corner under $signoff_dir newer than $env(CHECK_DB)"
}
set spef [lindex $found 0]
read_spef $spef

# Constraints as the sign-off reads them: port budgets from the built tree's mean arrival, every
# clock propagated, and the gating and recovery checks on. The port budgets ask for arrivals before
# the loads are set, so the SPEF is read once more behind them.
set clock_tree_built 1
set sta_crpr_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc cell_type {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# class from the start and end pins and the exception that bounds the path
proc path_class {end start_pin end_pin} {
  if {[is_port $start_pin]} {
    return "input port"
  }
  if {[is_port $end_pin]} {
    return "output port"
  }
  if {[string match fakeram* [cell_type $start_pin]] || [string match fakeram* [cell_type $end_pin]]} {
    return SRAM
  }
  if {[$end is_gated_clock] || [string match ICG* [cell_type $end_pin]]} {
    return "clock gate"
  }
  if {[$end is_path_delay]} {
    return "crossing bound"
  }
  if {[clock_name [$end source_clk]] ne [clock_name [$end target_clk]]} {
    return crossing
  }
  return "register to register"
}

# Stages of the data path: each arc into a cell input is wire, each arc to a cell output is the
# cell. The first point is the launch pin, whose arrival holds the clock and clock-to-output.
proc path_stages {end} {
  set points [get_property $end points]
  set cells 0
  set wire 0.0
  set largest 0.0
  set largest_cell ""
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[is_port $pin] || [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $delay}]
      } else {
        incr cells
        if {$delay > $largest} {
          set largest $delay
          set largest_cell [string map {_ASAP7_75t {}} [cell_type $pin]]
        }
      }
    }
    set previous $arrival
  }
  set first [get_property [lindex $points 0] arrival]
  return [list $first [expr {$previous - $first}] $cells $wire $largest $largest_cell]
}

# launch clock arrival at the start register, early for hold and late for setup
proc launch_latency {start_pin side} {
  set cell [get_cells -of_objects $start_pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
  if {[llength $clock_pin] != 1} {
    error "no clock pin on [get_full_name $cell]"
  }
  set value [get_property $clock_pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $clock_pin]"
  }
  return $value
}

# what bounds the path, in a few words
proc path_limit {end class side launch capture from_macro start_delay inside cells wire largest largest_cell} {
  set bound [ps [$end target_clk_time]]
  if {$class eq "input port"} {
    if {[$end is_path_delay]} {
      return [format "%.0f ps bound from the pin, %.0f ps inside" $bound $inside]
    }
    return [format "input budget, %.0f ps inside" $inside]
  }
  if {$class eq "output port"} {
    return [format "output budget %.0f ps, %.0f ps inside" [ps [$end margin]] $inside]
  }
  if {$side eq "min"} {
    set skew [expr {$capture - $launch}]
    set clocks [format "capture %.0f ps %s launch" [expr {abs($skew)}] [expr {$skew >= 0 ? "after" : "ahead of"}]]
    if {$cells == 0} {
      return "direct link, $clocks"
    }
    return "$cells [expr {$cells == 1 ? "cell" : "cells"}], $clocks"
  }
  if {$from_macro && $start_delay > $inside} {
    return [format "SRAM access %.0f ps" $start_delay]
  }
  if {[$end is_path_delay]} {
    return [format "%.0f ps bound, %d cells, wire %.0f ps" $bound $cells $wire]
  }
  if {$wire > 0.3 * $inside} {
    return [format "wire %.0f ps of %.0f" $wire $inside]
  }
  if {$largest > 0.25 * $inside} {
    return [format "one stage, %s %.0f ps" $largest_cell $largest]
  }
  return [format "depth, %d cells, largest %s %.0f ps" $cells $largest_cell $largest]
}

# worst slack of each kind over every path group
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
foreach value [list $setup_slack $hold_slack] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$mode $corner: no worst slack"
  }
}

set side [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $side]
set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
  fail "$mode $corner: [llength $ends] $kind paths found, $path_count asked for"
}

# The table is written aside and put in place only when it is whole.
set report $report_dir/paths_${mode}_$corner.txt
set handle [open $report.part w]
puts $handle [format "Mode %s, corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup_slack $hold_slack]
puts $handle "Constraints $sdc, parasitics from $spef"
puts $handle ""
puts $handle "Five worst $kind paths, times in ps: launch is clock-to-output or SRAM access, data runs from the"
puts $handle "launch pin to the end, wire is its share between cells, skew is the capture clock less the launch clock"
puts $handle "as timed (derates in, before the reconvergence credit)"
puts $handle ""
puts $handle [format "%-3s %7s %-20s %6s %7s %5s %6s %6s  %-44s %s" # slack class launch data cells wire skew limit "start, end"]
set rank 0
foreach end $ends {
  incr rank
  set start_pin [get_property [lindex [get_property $end points] 0] pin]
  set end_pin [get_property [lindex [get_property $end points] end] pin]
  set class [path_class $end $start_pin $end_pin]
  lassign [path_stages $end] first inside cells wire largest largest_cell
  set from_macro [expr {![is_port $start_pin] && [string match fakeram* [cell_type $start_pin]]}]
  if {[is_port $start_pin]} {
    set launch 0.0
    set start_delay ""
  } elseif {[$end is_path_delay]} {
    set launch [launch_latency $start_pin $side]
    set start_delay [format %.1f $first]
  } else {
    set launch [launch_latency $start_pin $side]
    set start_delay [format %.1f [expr {$first - $launch}]]
  }
  set capture [ps [$end target_clk_delay]]
  if {[$end is_path_delay] || [is_port $start_pin] || [is_port $end_pin]} {
    set skew ""
  } else {
    set skew [format %.1f [expr {$capture - $launch}]]
  }
  set slack [get_property $end slack]
  set limit [path_limit $end $class $side $launch $capture $from_macro $start_delay $inside $cells $wire $largest $largest_cell]
  puts $handle [format "%-3d %7.1f %-20s %6s %7.1f %5d %6.1f %6s  %-44s %s, %s" $rank $slack $class $start_delay $inside $cells $wire $skew \
    $limit [get_full_name $start_pin] [get_full_name $end_pin]]
}

# Setup endpoints that a core period 10% shorter would leave short, by unit and class, in the mode
# whose period is the target. Crossing bounds are fixed in ps and would move by less.
if {$mode eq "func" && $side eq "max"} {
  set window [expr {0.1 * [get_property [get_clocks core_clk] period]}]
  set near [find_timing_paths -path_delay max -slack_max $window -group_path_count 1000000 -endpoint_path_count 1]
  set tally [dict create]
  foreach end $near {
    set start_pin [get_property [lindex [get_property $end points] 0] pin]
    set end_pin [get_property [lindex [get_property $end points] end] pin]
    set unit [lindex [split [get_full_name $end_pin] .] 0]
    dict incr tally "$unit, [path_class $end $start_pin $end_pin]"
  }
  puts $handle ""
  puts $handle [format "Setup endpoints with less than %.1f ps (10%% of the core_clk period) in hand: %d" $window [llength $near]]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    puts $handle [format "  %5d  %s" $count $key]
  }
}
close $handle
file rename -force $report.part $report

set summary [open $report_dir/slack_${mode}_$corner.txt w]
puts $summary [format "%-6s %-6s %8.1f %8.1f" $mode $corner $setup_slack $hold_slack]
close $summary
puts [format "%s PASS %s %s setup %.1f ps, hold %.1f ps, %d %s paths" $check_name $mode $corner $setup_slack $hold_slack $rank $kind]
