# Hand-off views of the final layout that hold for every corner: netlist, abstract and parasitics
set platform $env(PLATFORM_DIR)
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)
file mkdir $handoff $work

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_db $env(HANDOFF_DB)
set block [ord::get_db_block]

# Scan stitching moved each scan_out port onto its chain's last flop and left the old tie net under
# the port's name. That name would mean the port's net to anyone reading the netlist and SPEF
# together, so the old net is renamed before either is written.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "unused_[regsub -all {\W} $name _]"
    puts "handoff: net $name renamed [$net getName], it is not the port's"
  }
}
write_db $work/pnt.odb

# netlists without fillers and taps, once with the supply connections
write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/pnt.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $handoff/pnt_pg.v

# The abstract blocks every occupied layer over the die and gives the M9 straps as the power pins.
# The channel meets the grid on M8 as well as on M9, so the M8 straps join the power pins, and only
# M1 to M7 stay blocked: M8 and M9 hold nothing but the grid.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        set rect [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          expr {$value / double([$block getDbUnitsPerMicron])}
        }]
        dict lappend straps $name "        RECT  [join $rect { }] ;"
      }
    }
  }
}
set handle [open $work/abstract.lef]
set lines [split [read $handle] \n]
close $handle
set handle [open $handoff/pnt.lef w]
set pin ""
set blocked_layer ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^    END$} $line] && [dict exists $straps $pin]} {
    puts $handle "      LAYER M8 ;"
    puts $handle [join [dict get $straps $pin] \n]
    set pin ""
  } elseif {[regexp {^  OBS} $line]} {
    set blocked_layer M1
  } elseif {$blocked_layer ne "" && [regexp {^    LAYER (\S+) ;} $line -> blocked_layer]} {
  } elseif {[regexp {^  END$} $line]} {
    set blocked_layer ""
  }
  if {$blocked_layer eq "" || [regexp {^M[1-7]$} $blocked_layer]} {
    puts $handle $line
  }
}
close $handle

# The kit has one set of extraction rules, so the slow and the fast corner share one extraction and
# differ in their cell libraries only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/pnt.spef
foreach corner {SS FF} {
  file copy -force $work/pnt.spef $handoff/pnt_$corner.spef
}

# wrapper for timing the block as one cell of its Liberty view
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set handle [open $work/pnt_wrapper.v w]
puts $handle "module pnt_wrapper ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  puts $handle [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
puts $handle "  pnt u_pnt ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle

puts "handoff: [llength [$block getInsts]] instances, [dict size $buses] signal ports"
