# One corner of a layout stage for the clock and lane reports: libraries, layout, constraints and
# parasitics. A session holds one corner only, because with several loaded the latencies of
# generated clocks mix them.
set corner $env(CHECK_CORNER)
set platform $env(PLATFORM_DIR)
set report_dir $env(CHECK_REPORT_DIR)
file mkdir $report_dir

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

read_db $env(CHECK_DB)
set block [ord::get_db_block]

# A stage before the clock tree has nothing to judge. There, every register clock pin is driven by
# a port or a clock gate, never by a buffer.
proc has_clock_tree {block} {
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
if {![has_clock_tree $block]} {
  puts "$check_name FAIL no clock tree in [file dirname $env(CHECK_DB)]"
  exit 1
}

read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# Insertion, skew and spread are judged without the OCV derates of the constraints.
unset_timing_derate

# parasitics: the sign-off run's SPEF if it is newer than the final stage read here, else our own
# extraction, else placement estimates before routing
proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc spef_files {dir depth} {
  set files [glob -nocomplain -types f $dir/*.spef]
  if {$depth > 0} {
    foreach sub [glob -nocomplain -types d $dir/*] {
      lappend files {*}[spef_files $sub [expr {$depth - 1}]]
    }
  }
  return $files
}

set corner_names [dict get {SS {ss slow} FF {ff fast}} $corner]
set spef ""
set signoff_dir $env(CHECK_SIGNOFF_DIR)
set final_stage [expr {[file tail [file dirname $env(CHECK_DB)]] eq "final"}]
foreach file [expr {$final_stage ? [spef_files $signoff_dir 4] : {}}] {
  set words [split [string tolower [string range $file [string length $signoff_dir] end]] {/._-}]
  set named 0
  foreach name $corner_names {
    if {$name in $words} {
      set named 1
    }
  }
  if {$named && [file mtime $file] >= [file mtime $env(CHECK_DB)]} {
    set spef $file
  }
}

# The spoiled copies of a routed stage have pins that their wires no longer reach, so their runs
# take placement estimates (CHECK_PARASITICS=estimate).
set estimate_only [expr {[info exists env(CHECK_PARASITICS)] && $env(CHECK_PARASITICS) eq "estimate"}]
if {$estimate_only} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, as asked"
} elseif {$spef ne ""} {
  read_spef $spef
  set parasitics "sign-off SPEF $spef"
} elseif {[routed $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/pnt_$corner.spef
  read_spef $report_dir/pnt_$corner.spef
  set parasitics "own extraction"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, not routed"
}
puts "corner $corner: [file dirname $env(CHECK_DB)], parasitics from $parasitics"

# arrival of a pin in ps, or an error where the pin has none
proc arrival {pin kind} {
  set value [get_property $pin arrival_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $kind arrival at [get_full_name $pin]"
  }
  return $value
}
