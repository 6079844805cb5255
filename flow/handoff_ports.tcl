# Ports on which the Liberty views are checked: inputs and outputs of every clock
set check_ports {rx0_data[5] rx1_valid rx2_sob rx3_data[30] out0_data[0] out2_data[17] out3_data[33] out_valid out_sob
  apb_paddr[3] apb_pwdata[20] apb_psel apb_prdata[7] apb_pready apb_irq}

# worst slack of the paths through a port, in ps
proc port_slack {port side} {
  set path [find_timing_paths -through $port -path_delay $side -group_path_count 1]
  if {![llength $path]} {
    error "no $side path through [get_full_name $port]"
  }
  return [get_property [lindex $path 0] slack]
}
