# A hand-off SDC read with the hand-off netlist and parasitics alone: every object must match, and
# nothing may be sourced
set handoff $env(HANDOFF_DIR)
set sdc $env(HANDOFF_SDC)
source flow/handoff_ports.tcl

read_corner_libraries SS
read_verilog $handoff/pnt.v
link_design pnt

set faults {}
set handle [open $sdc]
set text [read $handle]
close $handle
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\[^#\]*\\m$word\\M" $text line]} {
    lappend faults "uses $word: $line"
  }
}

# every message of the parasitics and the constraints counts, warnings included
sta::redirect_string_begin
set failed [catch {
  read_spef $handoff/pnt_SS.spef
  read_sdc $sdc
} error]
set messages [sta::redirect_string_end]
if {$failed} {
  lappend faults "stopped: $error"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults $line
  }
}

foreach fault [lrange $faults 0 19] {
  puts "sdc: $fault"
}
set name [file tail $sdc]
if {[llength $faults]} {
  puts "sdc: FAIL $name with the netlist and SPEF, [llength $faults] messages"
  exit 1
}
puts "sdc: PASS $name read with the netlist and SPEF, [llength [all_clocks]] clocks, no message"
