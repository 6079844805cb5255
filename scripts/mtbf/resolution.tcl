# Resolution time of every synchronizer bit at SS, one speed grade a session
set check_name mtbf
source scripts/corner.tcl
set out_file $env(MTBF_RESOLUTION)

# The resolution time is the setup slack from the first flop's clock pin to the second flop's D,
# with no uncertainty: the capture period less clock-to-output, wire, setup and clock skew.
set_clock_uncertainty -setup 0 [all_clocks]

# synchronizer flops by name, stage index i of a WIDTH-bit pnt_sync: bit i in stage 0 for
# i < WIDTH, bit i - WIDTH in stage 1 otherwise
set stages [dict create]
foreach cell [get_cells -hierarchical *_sync.stage*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*_sync)\.stage\[([0-9]+)\]\$_DFF_P_$} $name -> sync index]} {
    continue
  }
  dict set stages $sync $index $cell
}
if {[dict size $stages] == 0} {
  puts "mtbf FAIL no synchronizer flops in $env(CHECK_DB)"
  exit 1
}

proc pin_of {cell name} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
  if {[llength $pin] != 1} {
    error "[get_full_name $cell] has no pin $name"
  }
  return $pin
}

set period [dict create]
foreach clock [all_clocks] {
  dict set period [get_name $clock] [get_property $clock period]
}

set handle [open $out_file w]
puts $handle "instance,bit,first,first_master,second_master,clock,period_ps,launch_ps,c2q_ps,wire_ps,setup_ps,skew_ps,resolution_ps,clock_slew_ps,data_slew_ps,load_ff"
set bits 0
set faults {}
dict for {sync flops} $stages {
  set count [dict size $flops]
  set width [expr {$count / 2}]
  if {$count % 2 || $width == 0} {
    lappend faults "$sync has $count stage flops"
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $flops $bit] || ![dict exists $flops [expr {$bit + $width}]]} {
      lappend faults "$sync bit $bit has no pair of flops"
      continue
    }
    set first [dict get $flops $bit]
    set second [dict get $flops [expr {$bit + $width}]]
    set clock_pin [pin_of $first CLK]
    set output [pin_of $first QN]
    set ends [find_timing_paths -from $clock_pin -to [pin_of $second D] -path_delay max]
    if {[llength $ends] != 1} {
      lappend faults "$sync bit $bit has no timed path from stage 0 to stage 1"
      continue
    }
    set end [lindex $ends 0]
    set clock [get_name [get_property $end endpoint_clock]]
    set launch [arrival $clock_pin max_rise]
    set output_arrival [expr {max([arrival $output max_rise], [arrival $output max_fall])}]

    # the path's own figures are in seconds
    set data_arrival [expr {[$end data_arrival_time] * 1e12}]
    set slack [expr {[$end slack] * 1e12}]
    set setup [expr {[$end margin] * 1e12}]
    set skew [expr {[$end clk_skew] * 1e12}]
    set c2q [expr {$output_arrival - $launch}]
    set wire [expr {$data_arrival - $output_arrival}]

    set data_pin [pin_of $first D]
    set clock_slew [get_property $clock_pin slew_max_rise]
    set data_slew [expr {max([get_property $data_pin slew_max_rise], [get_property $data_pin slew_max_fall])}]
    set load [expr {[[get_nets -of_objects $output] capacitance [sta::cmd_corner] max] * 1e15}]

    puts $handle [format "%s,%d,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.3f" \
      $sync $bit [get_full_name $first] [get_property $first ref_name] [get_property $second ref_name] \
      $clock [dict get $period $clock] $launch $c2q $wire $setup $skew $slack $clock_slew $data_slew $load]
    incr bits
  }
}
close $handle

if {[llength $faults]} {
  puts "mtbf FAIL [join $faults {; }]"
  exit 1
}
puts "mtbf PASS $bits synchronizer bits in [dict size $stages] synchronizers, $parasitics"
