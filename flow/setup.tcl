# Technology, libraries and stage hand-over, shared by every stage
source flow/settings.tcl

set platform $env(PLATFORM_DIR)
set build $env(BUILD_DIR)

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(LIB_FILES) {
  read_liberty $lib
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
