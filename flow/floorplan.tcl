# Floorplan of pnt: outline from the scan-swapped area, macro rows, taps and pins
source flow/setup.tcl
source flow/scan.tcl

read_verilog $env(NETLIST)
link_design pnt
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, each flop counted at its scan twin's size
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set buffer_macros {}
set correlator_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    switch [$master getName] \
      $buffer_macro {lappend buffer_macros $inst} \
      $correlator_macro {lappend correlator_macros $inst}
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $buffer_macros] != 8 || [llength $correlator_macros] != 3} {
  error "floorplan: expected 8 $buffer_macro and 3 $correlator_macro, found [llength $buffer_macros] and [llength $correlator_macros]"
}

# The outline is fixed: the channel floorplan holds the block in this place, and the abstract's
# outline and pins must not change between releases.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $die_size die_width die_height
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
  error "floorplan: the die $die_width x $die_height um is no whole number of sites and rows inside the margin"
}
set tap_area [master_area [$db findMaster $tap_master]]
set tap_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
puts [format "floorplan: cells %.0f um2 after the scan swap, taps about %.0f, macros %.0f" $cell_area $tap_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.3f high for 1 wide)" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Buffer rows. The middle holds four macros, two channels and the back-to-back gap, with a halo at
# both ends, and the strips share the rest of the width.
set buffer_master [$db findMaster $buffer_macro]
set macro_width [expr {double([$buffer_master getWidth]) / $dbu}]
set macro_height [expr {double([$buffer_master getHeight]) / $dbu}]
set middle_width [expr {4 * $macro_width + 2 * $buffer_channel + $buffer_pair_gap + 2 * $macro_halo}]
set west_strip_width [expr {$west_strip_share * ($core_width - $middle_width)}]
set east_strip_width [expr {$core_width - $middle_width - $west_strip_width}]
set middle_left [expr {$core_left + $west_strip_width}]
puts [format "floorplan: middle %.2f um, west strip %.2f um, east strip %.2f um" \
  $middle_width $west_strip_width $east_strip_width]

proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# macros of band b by name: the first of the pair goes west of the channel, mirrored
proc band_macros {macros band} {
  set found {}
  foreach inst $macros {
    if {[string match "g_buffer?$band?.*" [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "floorplan: band $band has [llength $found] buffer macros"
  }
  return [lsort -dictionary $found]
}

set pair_x [list [expr {$middle_left + $macro_halo}] \
  [expr {$middle_left + $macro_halo + $macro_width + $buffer_channel}]]
lappend pair_x [expr {[lindex $pair_x 1] + $macro_width + $buffer_pair_gap}]
lappend pair_x [expr {[lindex $pair_x 2] + $macro_width + $buffer_channel}]
set row_y [list [expr {$core_top - $macro_height}] $core_bottom]
foreach {band row slot} {0 0 0  1 0 2  2 1 0  3 1 2} {
  lassign [band_macros $buffer_macros $band] west east
  set y [snap_down [lindex $row_y $row] $macro_y_step $core_bottom]
  set west_x [snap [lindex $pair_x $slot] $site_width $core_left]
  set east_x [snap [lindex $pair_x [expr {$slot + 1}]] $site_width $core_left]
  place_macro -macro_name $west -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
}

# correlator k on the boundary between lanes k and k+1, against the middle, pins facing west
set lane_height [expr {$core_height / 4.0}]
set correlator_master [$db findMaster $correlator_macro]
set small_width [expr {double([$correlator_master getWidth]) / $dbu}]
set small_height [expr {double([$correlator_master getHeight]) / $dbu}]
for {set k 0} {$k < 3} {incr k} {
  set found {}
  foreach inst $correlator_macros {
    if {[string match "g_xcorr?$k?.*" [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: correlator $k has [llength $found] macros"
  }
  set boundary [expr {$core_top - ($k + 1) * $lane_height}]
  set x [snap [expr {$middle_left - 2 * $macro_halo - $small_width}] $site_width $core_left]
  set y [snap [expr {$boundary - $small_height / 2.0}] $macro_y_step $core_bottom]
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation R0 -exact
}

# halos, written into the database so that later stages and the check see them (DEF HALO)
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [concat $buffer_macros $correlator_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# taps, rows cut around the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, evenly spaced in a span centred on the given point
proc place_run {names layer edge centre} {
  global pin_pitch die_width die_height
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pin_pitch / 2.0}]
  set i 0
  foreach name $names {
    set along [expr {$start + $i * $pin_pitch}]
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list $die_width $along]}
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# west: lane b north to south, its forwarded clock in the middle of its pins
for {set b 0} {$b < 4} {incr b} {
  set data [bus rx${b}_data 32]
  set pins [concat [lrange $data 0 15] rx${b}_valid fwd_clk$b rx${b}_sob [lrange $data 16 31]]
  set centre [expr {$core_top - ($b + 0.5) * $lane_height}]
  place_run [lreverse $pins] $pin_layer_west_east west $centre
}

# east: bands 0 to 3 north to south, valid and start of block after band 3
for {set b 0} {$b < 4} {incr b} {
  set pins [bus out${b}_data 34]
  if {$b == 3} {
    lappend pins out_valid out_sob
  }
  set centre [expr {$core_top - ($b + 0.5) * $lane_height}]
  place_run [lreverse $pins] $pin_layer_west_east east $centre
}

# north: APB at the east end, over the register file
set apb_pins [concat apb_clk apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr apb_irq]
# Where the strip is narrower than the run, the run ends at the core's east edge, out of the corner.
set apb_half_span [expr {([llength $apb_pins] - 1) * $pin_pitch / 2.0}]
set apb_centre [expr {min($core_right - $east_strip_width / 2.0, $core_right - $apb_half_span)}]
place_run $apb_pins $pin_layer_north_south north $apb_centre

# south: core_clk at the southeast corner, then resets and scan towards the west
place_pin -pin_name core_clk -layer $pin_layer_north_south -location [list [expr {$core_right - 1.0}] 0] \
  -force_to_die_boundary
place_run {apb_rst_n core_rst_n scan_en} $pin_layer_north_south south [expr {$core_right - 3.0}]
set scan_pins {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set scan_span [expr {$core_width - 10.0}]
set i 0
foreach name $scan_pins {
  set x [expr {$core_left + 2.0 + $i * ($scan_span - 4.0) / ([llength $scan_pins] - 1)}]
  place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x 0] -force_to_die_boundary
  incr i
}

swap_scan_flops

# start utilization as placed: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.2f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $used / ($core_width * $core_height)}]]

save_stage floorplan
