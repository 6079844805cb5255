# Power of every instance of a final layout at SS with a sign-off run's workload activity
set out_dir $env(POWER_OUT)
file mkdir $out_dir
set signoff_dir $env(POWER_SIGNOFF)
set spef [expr {[info exists env(POWER_SPEF)] ? $env(POWER_SPEF) : "$signoff_dir/parasitics/SS.spef"}]
set activity [expr {[info exists env(POWER_ACTIVITY)] && $env(POWER_ACTIVITY) ne "" ? $env(POWER_ACTIVITY) : "$signoff_dir/activity/activity.tcl"}]
foreach input [list $env(POWER_DB) $spef $activity $env(SDC_FILE)] {
  if {![file readable $input]} {
    puts "power_report FAIL missing input $input"
    exit 1
  }
}

# slow corner, every Vt
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# The sign-off reads each macro with its read arc turned from a clocked arc into a combinational one
# from clk, so these copies do the same and the macro figures match its own.
foreach macro {fakeram_256x128 fakeram_32x46} {
  set handle [open $lib_dir/$macro.lib]
  set text [read $handle]
  close $handle
  if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] != 1} {
    puts "power_report FAIL $macro.lib has no single clocked read arc to copy as the sign-off reads it"
    exit 1
  }
  set handle [open $out_dir/$macro.lib w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $out_dir/$macro.lib
}

if {[string match *.def $env(POWER_DB)]} {
  foreach lef $env(LEF_FILES) {
    read_lef $lef
  }
  read_def $env(POWER_DB)
} else {
  read_db $env(POWER_DB)
}
set block [ord::get_db_block]
read_spef $spef

# port drivers and loads of the func constraints, the only constraints that the sign-off's power takes
set handle [open $env(SDC_FILE)]
set port_lines 0
foreach line [split [read $handle] \n] {
  if {[regexp {^set_(driving_cell|load)\s} $line]} {
    eval $line
    incr port_lines
  }
}
close $handle
if {$port_lines == 0} {
  puts "power_report FAIL no port drivers or loads in $env(SDC_FILE)"
  exit 1
}

# Workload activity
# The annotation names each pin as instance.pin, with rates in transitions per second. Its closing
# loop applies them with the sign-off's own commands, so it is skipped and the rates are set here.
set handle [open $activity]
set rates [dict create]
set depth 0
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {$depth > 0 || [string match "foreach *" $line]} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set rates [string map {\\ {}} $name] [list $density $duty]
  } elseif {[string trim $line] ne ""} {
    puts "power_report FAIL unparsed line $number of $activity: $line"
    exit 1
  }
}
close $handle
if {[dict size $rates] == 0} {
  puts "power_report FAIL no pin rates in $activity"
  exit 1
}

set_cmd_units -time ns
set missing {}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_property $pin net] ne ""} {
    lappend missing $name
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "power_report FAIL [llength $missing] connected pins without a rate in $activity, such as [lrange $missing 0 4]"
  exit 1
}
puts "power_report: $annotated pins annotated from $activity"

# Clock tree
# Every buffer, inverter and clock gate between a clock port and a clock pin of a register, gate or
# macro. The walk goes back from each clock pin until it reaches a cell of any other kind.
proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The database escapes the brackets in its names and the timer does not, so every name is kept plain.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set clock_cells [dict create]
set layout_insts [dict create]
foreach inst [$block getInsts] {
  dict set layout_insts [plain [$inst getName]] $inst
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [clock_pin_of $inst]
  while {$iterm ne "" && [$iterm getNet] ne "NULL"} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [dict exists $clock_cells [plain [$driver getName]]]} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $driver_master]} {
      set iterm [$driver findITerm A]
    } else {
      break
    }
    dict set clock_cells [plain [$driver getName]] 1
  }
}
set sequential [all_registers -cells]
if {[dict size $clock_cells] == 0 || [llength $sequential] == 0} {
  puts "power_report FAIL [dict size $clock_cells] clock cells and [llength $sequential] registers found"
  exit 1
}

# every instance at the workload activity
set scene [sta::cmd_scene]
set power [dict create]
set macros {}
foreach inst [get_cells *] {
  dict set power [plain [get_full_name $inst]] [lrange [sta::instance_power $inst $scene] 0 2]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}

if {[llength $macros] == 0} {
  puts "power_report FAIL no SRAM macros in $env(POWER_DB)"
  exit 1
}

# Register and macro clock pins
# A register's clock-pin power is its internal power with its data, scan and output pins quiet,
# each keeping its duty, so that only the clock edges are left. The rest of its power is data. A
# macro is taken the same way, with every pin but clk quiet.
# The duties come from the annotation, because a query between two settings would propagate the
# activity of the whole design again.
proc quiet {inst keep} {
  global rates
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ni $keep} {
      set duty [lindex [dict get $rates [string map {\\ {} / .} [get_full_name $pin]]] 1]
      set_power_activity -pins $pin -density 0 -duty $duty
    }
  }
}
foreach inst $sequential {
  quiet $inst CLK
}
foreach inst $macros {
  quiet $inst clk
}
set clock_pin [dict create]
foreach inst [concat $sequential $macros] {
  dict set clock_pin [plain [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 0]
}

# Share of the leaf clock driver
# A register's share of the dynamic power of the cell that drives its clock pin, split over that
# net's sinks by their pin capacitance. Gating the register saves about this much more.
proc pin_capacitance {master pin} {
  global pin_caps
  if {![info exists pin_caps($master/$pin)]} {
    set lib_pins [get_lib_pins */$master/$pin]
    if {[llength $lib_pins] == 0} {
      error "no Liberty pin $master/$pin"
    }
    set pin_caps($master/$pin) [get_property [lindex $lib_pins 0] capacitance]
  }
  return $pin_caps($master/$pin)
}

# Spare flops have their clock pin tied low, so they take no share.
set leaf_share [dict create]
foreach register $sequential {
  set inst [dict get $layout_insts [plain [get_full_name $register]]]
  if {[regexp {^spare_\d+_\d+$} [plain [$inst getName]]]} {
    continue
  }
  set net [[clock_pin_of $inst] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $clock_cells [plain [$driver getName]]]} {
    puts "power_report FAIL the clock pin of [plain [$inst getName]] has no clock cell driving it"
    exit 1
  }
  set total 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set total [expr {$total + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
  }
  lassign [dict get $power [plain [$driver getName]]] internal switching
  set own [pin_capacitance [[$inst getMaster] getName] [[[clock_pin_of $inst] getMTerm] getName]]
  dict set leaf_share [plain [$inst getName]] [expr {($internal + $switching) * $own / $total}]
}

# one row per instance, powers in W
set handle [open $out_dir/instances.tsv w]
puts $handle "instance\tcell\tgroup\tinternal\tswitching\tleakage\tclock_pin\tleaf_clock"
dict for {name inst} $layout_insts {
  set master [[$inst getMaster] getName]
  if {![dict exists $power $name]} {
    lassign {0.0 0.0 0.0} internal switching leakage
    set group physical
  } else {
    lassign [dict get $power $name] internal switching leakage
    if {[string match fakeram* $master]} {
      set group macro
    } elseif {[dict exists $clock_cells $name]} {
      set group clock
    } elseif {[dict exists $clock_pin $name]} {
      set group register
    } else {
      set group logic
    }
  }
  set own [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
  set share [expr {[dict exists $leaf_share $name] ? [dict get $leaf_share $name] : 0.0}]
  puts $handle [join [list $name $master $group $internal $switching $leakage $own $share] \t]
}
close $handle
puts "power_report: [dict size $layout_insts] instances, [dict size $clock_cells] clock cells, [llength $sequential] registers,\
  [llength $macros] macros, $out_dir/instances.tsv"
