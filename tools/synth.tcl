# Synthesis of pnt: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS SDC_HELPER_DIR
lassign $argv file_list sdc_file out_dir threads sdc_helper_dir

set_thread_count $threads

# slow corner, every Vt, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# scan flops come in by the swap after the floorplan, and DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQ* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# sources
set files {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend files $line
}
close $list_handle
read_rtl -top pnt {*}$files

# registers stay as written, so that the RTL and scan checks find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# units keep their own names for the cell count
set_keep_hierarchy pnt_reset pnt_rx_lane pnt_align pnt_xcorr pnt_cordic pnt_smoother \
  pnt_block_buffer pnt_rotator pnt_output pnt_regs

read_sdc -read_dir $sdc_helper_dir $sdc_file

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/pnt.v
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_design_area
