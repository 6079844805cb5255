# Liberty view of the final layout at one corner and in one mode. A session holds one corner only,
# because with several loaded a view can take the slow corner's clock-to-output.
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)

source flow/handoff_ports.tcl
read_corner_libraries $corner

read_db $work/pnt.odb
read_spef $work/pnt.spef

# Constraints of the mode without the input driving cells, so that no arc of the view holds the
# delay of a driver that the channel supplies itself. The port delays stay plain, not moved to the
# mean clock arrival, so that the check of the view can apply exactly the same ones.
read_sdc $work/model_$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pnt_${mode}_$corner -cell_name pnt $handoff/pnt_${mode}_$corner.lib
puts "handoff: $mode view at $corner written"

# port slack of the flat block, setup and hold, for the check of the view
set handle [open $work/flat_${mode}_$corner.txt w]
foreach name [checked_ports] {
  puts $handle [list $name [port_slack $name max] [port_slack $name min]]
}
close $handle
puts "handoff: flat port slack of $mode at $corner written"
