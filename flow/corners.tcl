# Technology and both timing corners, for the stages from the clock tree on
source flow/settings.tcl
source $env(LAYOUT_HOOKS)

set platform $env(PLATFORM_DIR)
set build $env(BUILD_DIR)

foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# slow corner for setup, fast for hold; the macros have one view, read in both
define_corners slow fast
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc load_stage {stage} {
  global build platform signal_layers clock_layers
  read_db $build/$stage/pnt.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_def $build/$stage/pnt.def
  write_db $build/$stage/pnt.odb
}

# The timer sees an extraction only once it is read back as SPEF.
proc extract_for_timing {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage/pnt.spef
  read_spef $build/$stage/pnt.spef
}

# constraints again once the tree is built, so that port budgets follow its mean arrival
proc read_clocked_sdc {file} {
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each corner, in ps
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
