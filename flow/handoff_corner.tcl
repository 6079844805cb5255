# Liberty view of the final layout at one corner, and the block's own port timing to check it against.
# A session holds one corner only, because with several loaded a view can take the slow corner's
# clock-to-output.
set corner $env(HANDOFF_CORNER)
set platform $env(PLATFORM_DIR)
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)

# libraries of the corner, every Vt; the macros have their typical view only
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

read_db $work/pnt.odb
read_spef $work/pnt.spef

# Constraints of mode func without the input driving cells, so that no arc of the view holds the
# delay of a driver that the channel supplies itself. The port delays stay plain, not moved to the
# mean clock arrival, so that the check of the view can apply exactly the same ones.
read_sdc $work/model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pnt_$corner -cell_name pnt $handoff/pnt_$corner.lib

# port slack of the flat block, setup and hold, for the check of the view
source flow/handoff_ports.tcl
set handle [open $work/flat_$corner.txt w]
foreach port [get_ports $check_ports] {
  puts $handle [format "%s %.2f %.2f" [get_full_name $port] [port_slack $port max] [port_slack $port min]]
}
close $handle
puts "handoff: $corner view and [llength [get_ports $check_ports]] flat port slacks written"
