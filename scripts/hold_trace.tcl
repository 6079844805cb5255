# Hold buffers of a layout stage, the endpoints they serve and the hold slack those endpoints have
set check_name hold_trace
set step $env(TRACE_STEP)
set database $env(TRACE_DB)
set output_file $env(TRACE_OUT)

proc fail {text} {
  global check_name
  puts "$check_name FAIL $text"
  exit 1
}

if {![file readable $database]} {
  fail "no database $database"
}

# The repair names its buffers hold and a number. RTL registers such as hold_address also carry
# the word, so the master must be a buffer as well.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the chain is followed through inverters as well, which stand between many scan flops' QN and
# the SRAM write data
proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# driver of a net: a cell's output pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# first driver upstream that is not a buffer, with the hold buffers passed on the way, root first
proc chain_root {inst} {
  set passed {}
  while {1} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list "" $passed]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "" $passed]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list "port:[$driver getName]" $passed]
    }
    set upstream [$driver getInst]
    if {![passes_through $upstream]} {
      return [list [pin_name $driver] $passed]
    }
    if {[is_hold_buffer $upstream]} {
      set passed [linsert $passed 0 [$upstream getName]]
    }
    set inst $upstream
  }
}

# sink pins downstream of a cell, through every buffer and inverter, each with the hold buffers on
# its way
proc chain_sinks {inst path} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list "port:[$bterm getName]" $path]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[passes_through $load]} {
      set next $path
      if {[is_hold_buffer $load]} {
        lappend next [$load getName]
      }
      lappend found {*}[chain_sinks $load $next]
    } else {
      lappend found [list [pin_name $iterm] $path]
    }
  }
  return $found
}

# endpoint class of a sink pin
proc sink_class {sink} {
  global block
  if {[string match port:* $sink]} {
    return output_port
  }
  set inst [$block findInst [file dirname $sink]]
  set pin [file tail $sink]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return [expr {$pin in {ENA SE} ? "clock_gate" : "other"}]
  }
  if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
    switch -- $pin {
      SI { return scan }
      D { return register }
    }
  }
  return other
}

# Stage step: one line for each hold buffer of the database, with its neighbours and the sink
# pins that it serves, for matching against the other stages
if {$step eq "stage"} {
  read_db $database
  set block [ord::get_db_block]
  set handle [open $output_file.part w]
  puts $handle [join {buffer master x y input_net output_net root upstream sinks} \t]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [chain_root $inst] root upstream
    set sinks {}
    foreach item [chain_sinks $inst {}] {
      lassign $item sink downstream
      lappend sinks "$sink=[sink_class $sink]=[join $downstream ,]"
    }
    if {[llength $sinks] == 0} {
      fail "[$inst getName] drives nothing in $database"
    }
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y \
      [[input_net $inst] getName] [[output_net $inst] getName] $root [join $upstream ,] [join $sinks " "]] \t]
    incr count
  }
  close $handle
  file rename -force $output_file.part $output_file
  puts "$check_name PASS $count hold buffers in $database"
  exit 0
}

proc dump_endpoints {handle label} {
  foreach corner {slow fast} {
    set worst [sta::worst_slack -min -corner $corner]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      fail "$label: no hold slack at corner $corner"
    }
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60] {
      puts $handle [join [list {*}$label $corner [get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]]] \t]
    }
    puts [format "%s %s hold WNS %.1f ps" $label $corner $worst]
  }
}

# Flow step: hold slack of every endpoint under 60 ps as the layout stages see it, both corners in
# one session, with the parasitics that TRACE_PARASITICS names: none (an extraction that was never
# read back, which is what the ECO stage of release 1.0 timed), extract (read back as SPEF), or
# global_route (estimates on new global routes). The constraints are read before the parasitics,
# as the stages do, since the port budgets follow the clock arrivals of that moment.
if {$step in {flow repair}} {
  source flow/settings.tcl
  source $env(LAYOUT_HOOKS)
  set platform $env(PLATFORM_DIR)
  foreach lef $env(LEF_FILES) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set mode_sdc [expr {[info exists env(TRACE_MODE)] && $env(TRACE_MODE) eq "shift" ? $env(SHIFT_SDC) : $env(FUNC_SDC)}]
  read_db $database
  read_sdc $mode_sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $env(DONT_USE_CELLS)
  set clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
}

if {$step eq "flow"} {
  set parasitics $env(TRACE_PARASITICS)
  switch -- $parasitics {
    none {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    extract {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $output_file.spef
      read_spef $output_file.spef
    }
    global_route {
      global_route
      estimate_parasitics -global_routing
    }
    default {
      fail "unknown parasitics $parasitics"
    }
  }

  set mode $env(TRACE_MODE)
  set handle [open $output_file.part w]
  puts $handle [join {parasitics mode scan_en corner endpoint slack} \t]
  dump_endpoints $handle [list $parasitics $mode held]
  unset_case_analysis [get_ports scan_en]
  dump_endpoints $handle [list $parasitics $mode free]
  close $handle
  file rename -force $output_file.part $output_file
  puts "$check_name PASS flow timing of $database in mode $mode with parasitics $parasitics"
  exit 0
}

# Repair step: hold repaired again on the extracted wires of the database, in memory, at the
# margin TRACE_HOLD_MARGIN, to count the buffers inserted. TRACE_HOLD_REPAIR is padded (the plain
# hold repair, which also pads endpoints that meet the margin) or under (the layout hook of the ECO
# stage, which pads only endpoints under it). Nothing is written back.
if {$step eq "repair"} {
  set margin $env(TRACE_HOLD_MARGIN)
  set kind $env(TRACE_HOLD_REPAIR)
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_file.spef
  read_spef $output_file.spef
  remove_fillers
  unset_case_analysis [get_ports scan_en]
  switch -- $kind {
    padded {
      repair_timing -hold -hold_margin $margin
    }
    under {
      repair_extracted_timing $setup_margin $margin $platform/rcx_patterns.rules $route_bottom_layer $route_top_layer
    }
    default {
      fail "unknown hold repair $kind"
    }
  }
  set inserted 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [is_hold_buffer $inst]} {
      incr inserted
    }
  }

  # The plain repair leaves the nets it touched unrouted, so its result is timed as it stands.
  if {$kind eq "under"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output_file.spef
    read_spef $output_file.spef
  }
  set slow [sta::worst_slack -min -corner slow]
  set fast [sta::worst_slack -min -corner fast]
  set handle [open $output_file w]
  puts $handle [join {repair margin buffers slow_hold fast_hold} \t]
  puts $handle [join [list $kind $margin $inserted [format %.2f $slow] [format %.2f $fast]] \t]
  close $handle
  puts [format "%s PASS %s repair at a %s ps hold margin: %d hold buffers, hold WNS %.1f ps slow, %.1f ps fast" \
    $check_name $kind $margin $inserted $slow $fast]
  exit 0
}

# Timing step: one mode and corner of the sign-off on the final layout, with the sign-off run's
# SPEF. A session holds one corner, as the sign-off does.
if {$step ne "time"} {
  fail "unknown step $step"
}
set mode $env(TRACE_MODE)
set corner $env(TRACE_CORNER)
set spef $env(TRACE_SPEF)
set sdc $env(TRACE_SDC)
foreach file [list $spef $sdc] {
  if {$file ne "extract" && ![file readable $file]} {
    fail "$mode $corner: no file $file"
  }
}

# libraries of the corner, every Vt, with the macros' views
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib
read_db $database
set block [ord::get_db_block]

# A layout without a sign-off run (TRACE_SPEF=extract) gets the flow's own extraction, written
# out and read back as a SPEF would be.
if {$spef eq "extract"} {
  set spef $output_file.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Constraints as the sign-off reads them. The port budgets ask for arrivals before the loads are
# set, so the SPEF is read once more behind them.
read_spef $spef
set clock_tree_built 1
set sta_crpr_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc sta_pin {sink} {
  if {[string match port:* $sink]} {
    return [get_ports [string range $sink 5 end]]
  }
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    fail "no pin $sink"
  }
  return $pin
}

proc worst_path {args} {
  return [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
}

proc clock_arrival {inst kind} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $pin] != 1} {
    return ""
  }
  set value [get_property $pin arrival_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

# Delay of the hold buffers on a path: from each one's input pin to the pin its output reaches,
# so the wire behind it counts with it.
proc chain_delay {end} {
  set points [get_property $end points]
  set delay 0.0
  set each {}
  for {set i 0} {$i + 2 < [llength $points]} {incr i} {
    set pin [get_property [lindex $points $i] pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_hold_buffer $inst]} {
      continue
    }
    set own [expr {[get_property [lindex $points [expr {$i + 2}]] arrival] - [get_property [lindex $points $i] arrival]}]
    set delay [expr {$delay + $own}]
    lappend each [format %s:%.2f [$inst getName] $own]
  }
  return [list $delay $each]
}

# served sinks of every hold buffer, each with the hold buffers between it and its root
set sinks [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  lassign [chain_root $inst] root upstream
  foreach item [chain_sinks $inst {}] {
    lassign $item sink downstream
    dict set sinks $sink [list $root [concat $upstream [list [$inst getName]] $downstream]]
  }
}
if {$buffers == 0} {
  fail "$mode $corner: no hold buffers in $database"
}

set handle [open $output_file.part w]
puts $handle [join {sink class endpoint endpoint_class slack via_slack chain_delay bypassed launch_clock capture_clock root chain delays} \t]
set untimed 0
dict for {sink item} $sinks {
  lassign $item root chain
  set class [sink_class $sink]
  set pin [sta_pin $sink]
  set last [get_pins [lindex $chain end]/Y]

  # a logic input is judged at the endpoint of the worst path through it
  if {$class eq "other"} {
    set via [worst_path -through $last -through $pin]
    if {$via eq ""} {
      incr untimed
      puts $handle [join [list $sink $class - - - - - - - - $root [join $chain ,] -] \t]
      continue
    }
    set end_pin [get_property $via endpoint]
    set all [worst_path -to $end_pin]
  } else {
    set all [worst_path -to $pin]
    set via [worst_path -through $last -to $pin]
    if {$all eq "" || $via eq ""} {
      incr untimed
      puts $handle [join [list $sink $class - - - - - - - - $root [join $chain ,] -] \t]
      continue
    }
    set end_pin [get_property $via endpoint]
  }
  set endpoint [get_full_name $end_pin]
  if {[$end_pin is_top_level_port]} {
    set endpoint port:$endpoint
    set endpoint_class output_port
  } else {
    set endpoint_class [sink_class [[sta::sta_to_db_inst [get_cells -of_objects $end_pin]] getName]/[get_property $end_pin lib_pin_name]]
  }
  set slack [get_property $all slack]
  set via_slack [get_property $via slack]
  lassign [chain_delay $via] delay each
  set bypassed [expr {min($slack, $via_slack - $delay)}]

  # clock arrivals of launch (early) and capture (late) registers, for the skew of the link
  set launch ""
  set capture ""
  if {![string match port:* $root] && $root ne ""} {
    set launch_inst [$block findInst [file dirname $root]]
    if {[is_flop $launch_inst]} {
      set launch [clock_arrival $launch_inst min_rise]
    }
  }
  if {![$end_pin is_top_level_port]} {
    set capture_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    if {[is_flop $capture_inst]} {
      set capture [clock_arrival $capture_inst max_rise]
    }
  }
  puts $handle [join [list $sink $class $endpoint $endpoint_class [format %.2f $slack] [format %.2f $via_slack] \
    [format %.2f $delay] [format %.2f $bypassed] $launch $capture $root [join $chain ,] [join $each ,]] \t]
}
close $handle
file rename -force $output_file.part $output_file

# every endpoint under 60 ps, for the comparison with the layout stages' own timing
set handle [open $env(TRACE_ENDPOINTS).part w]
puts $handle [join {mode corner endpoint slack} \t]
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60] {
  puts $handle [join [list $mode $corner [get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]]] \t]
}
close $handle
file rename -force $env(TRACE_ENDPOINTS).part $env(TRACE_ENDPOINTS)

# clock nets from a register up to the port, through buffers and clock gates
proc clock_nets {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# The reconvergence credit of a link is the early-to-late spread of the clock where the two paths
# part, at the driver of the last net that both share.
proc shared_spread {launch capture} {
  set launch_nets [clock_nets $launch]
  foreach net [clock_nets $capture] {
    if {$net ni $launch_nets} {
      continue
    }
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} {
      set pin [get_ports [$driver getName]]
    } else {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  return 0.0
}

# Every scan link of the chains, buffered or not: the registers at both ends, how far apart they
# stand, whether one clock net feeds both, their clock arrivals as timed and without derates, and
# the reconvergence credit.
set link_list {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set passed 0
  set driver [net_driver $net]
  while {$driver ne "NULL" && ![string match *dbBTerm* $driver] && [passes_through [$driver getInst]]} {
    if {[is_hold_buffer [$driver getInst]]} {
      incr passed
    }
    set driver [net_driver [input_net [$driver getInst]]]
  }
  if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_flop [$driver getInst]]} {
    continue
  }
  set launch_inst [$driver getInst]
  lassign [$inst getLocation] x y
  lassign [$launch_inst getLocation] launch_x launch_y
  set distance [expr {(abs($x - $launch_x) + abs($y - $launch_y)) / double([$block getDbUnitsPerMicron])}]
  set same [expr {[[$inst findITerm CLK] getNet] eq [[$launch_inst findITerm CLK] getNet]}]
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  lappend link_list [list $inst $launch_inst [format %.2f $distance] $same [clock_arrival $launch_inst min_rise] \
    [clock_arrival $inst max_rise] [format %.2f [shared_spread $launch_inst $inst]] $passed [format %.2f $slack]]
}

unset_timing_derate
set links [open $env(TRACE_LINKS).part w]
puts $links [join {capture launch distance same_leaf launch_clock capture_clock shared_spread launch_nominal capture_nominal hold_buffers slack} \t]
foreach item $link_list {
  lassign $item inst launch_inst distance same launch capture spread passed slack
  puts $links [join [list [$inst getName] [$launch_inst getName] $distance $same $launch $capture $spread \
    [clock_arrival $launch_inst max_rise] [clock_arrival $inst max_rise] $passed $slack] \t]
}
close $links
file rename -force $env(TRACE_LINKS).part $env(TRACE_LINKS)

puts [format "%s PASS %s %s: %d hold buffers, %d sinks, %d untimed in this mode" $check_name $mode $corner \
  $buffers [dict size $sinks] $untimed]
