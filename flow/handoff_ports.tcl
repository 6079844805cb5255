# Libraries and port slack for the hand-off views and their checks

# libraries of one corner, every Vt; the macros have their typical view only
proc read_corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_32x46.lib
}

# every signal port but the clock sources, by name
proc checked_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni {VDD VSS}} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# worst slack of the paths through a port, in ps, or "none" where no path is timed
proc port_slack {name side} {
  set slack [get_property [get_ports $name] slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return none
  }
  return [format %.2f $slack]
}
