# Spare cells, placed with the design or in free sites of a routed one, and the chain list of an ECO

# spare cluster: a few flops and gates of each kind, inputs tied low, outputs open
set spare_cluster {
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
# Cluster pitch, across and up. At 24 um the diagonal half-pitch is 17 um, which leaves room for
# legalization under the 20 um reach, and about 1% of the cell area goes to spares.
set spare_pitch_limit {24.0 24.0}
set spare_reach 20.0

# fillers by row and 5 um bucket
proc filler_index {} {
  set block [ord::get_db_block]
  set index [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend index [list $y [expr {$x / 5000}]] $inst
  }
  return $index
}

# Takes out the fillers within reach_x and reach_y (um) of a point given in dbu.
proc free_sites {index_name x y reach_x reach_y} {
  upvar $index_name index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half_x [expr {round($reach_x * $dbu)}]
  set half_y [expr {round($reach_y * $dbu)}]
  set freed 0
  foreach key [dict keys $index] {
    lassign $key row_y bucket
    if {$row_y < $y - $half_y || $row_y > $y + $half_y
        || $bucket < ($x - $half_x) / 5000 - 1 || $bucket > ($x + $half_x) / 5000 + 1} {
      continue
    }
    set kept {}
    foreach inst [dict get $index $key] {
      set box [$inst getBBox]
      if {[$box xMax] > $x - $half_x && [$box xMin] < $x + $half_x} {
        odb::dbInst_destroy $inst
        incr freed
      } else {
        lappend kept $inst
      }
    }
    dict set index $key $kept
  }
  return $freed
}

proc inside_macro {x y margin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Cluster places on an even grid over the core, moved off the macros along the row.
proc spare_points {} {
  global spare_pitch_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  lassign $spare_pitch_limit pitch_across pitch_up
  set columns [expr {int(ceil(double($width) / ($pitch_across * $dbu)))}]
  set rows [expr {int(ceil(double($height) / ($pitch_up * $dbu)))}]
  set margin [expr {round(2.0 * $dbu)}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
      set step [expr {round(0.5 * $dbu)}]
      for {set shift 0} {[inside_macro $x $y $margin] && $shift < 400} {incr shift} {
        set sign [expr {$shift % 2 ? 1 : -1}]
        set x [expr {$x + $sign * $shift * $step}]
      }
      if {[inside_macro $x $y $margin]} {
        error "spares: no free place near grid point $row $column"
      }
      lappend points [list $x $y]
    }
  }

  # Grid points moved off the macros can leave gaps. A cluster goes at the farthest site, on a
  # coarse sample of the rows, until every site is within the reach less 1.5 um for legalization.
  set target [expr {($::spare_reach - 1.5) * $dbu}]
  set samples [site_samples 2.16 1]
  for {set added 0} {$added < 40} {incr added} {
    set worst 0.0
    set worst_point {}
    foreach sample $samples {
      lassign $sample sx sy
      set nearest 1e12
      foreach point $points {
        lassign $point px py
        set distance [expr {hypot($sx - $px, $sy - $py)}]
        if {$distance < $nearest} {
          set nearest $distance
          if {$nearest < $target} {
            break
          }
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point $sample
      }
    }
    if {$worst <= $target} {
      break
    }
    lassign $worst_point x y
    if {[inside_macro [expr {$x + 7 * $dbu}] $y $margin]} {
      set x [expr {$x - 7 * $dbu}]
    }
    lappend points [list $x $y]
  }
  return $points
}

# Points along the rows outside the macros, every step um and every stride-th row, in dbu.
proc site_samples {step_um stride} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set step [expr {round($step_um * $dbu)}]
  set samples {}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % $stride} {
      continue
    }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set blocked 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend samples [list $x $y]
      }
    }
  }
  return $samples
}

proc spare_cluster_count {} {
  global spare_cluster_points
  return [llength $spare_cluster_points]
}

# Each cluster: its cells in a line from the cluster place, a tie cell for every input.
proc place_spares {index_name} {
  upvar $index_name index
  global spare_cluster spare_tie spare_cluster_points
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spare_cluster_points [spare_points]
  set cells {}
  set number 0
  foreach point $spare_cluster_points {
    lassign $point x y
    free_sites index [expr {$x + round(3.0 * $dbu)}] $y 6.0 0.6
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${number}_tie"]
    set low [odb::dbNet_create $block "spare_${number}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend cells $tie
    set offset 0
    set kind 0
    foreach master_name $spare_cluster {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${number}_$kind"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      set offset [expr {$offset + [$master getWidth]}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      incr kind
    }
    incr number
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  return $cells
}

# Spare clusters of the placement stage: each cluster's cells in a line from its grid point on the
# site grid, for detailed placement to legalize with the rest. The flops stay touchable, because the tree builder
# stops at a dont_touch flop, and their clock pins are tied low with their inputs.
proc add_spares {} {
  global spare_cluster spare_tie spare_cluster_points
  set db [ord::get_db]
  set block [ord::get_db_block]
  set spare_cluster_points [spare_points]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] origin_x origin_y
  set cells {}
  set number 0
  foreach point $spare_cluster_points {
    lassign $point x y
    set x [expr {$origin_x + ($x - $origin_x) / $site_width * $site_width}]
    set y [expr {$origin_y + ($y - $origin_y) / $row_height * $row_height}]
    set orient R0
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $y} {
        set orient [$candidate getOrient]
        break
      }
    }
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${number}_tie"]
    set low [odb::dbNet_create $block "spare_${number}_low"]
    [$tie findITerm L] connect $low
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend cells $tie
    set offset [[$tie getMaster] getWidth]
    set kind 0
    foreach master_name $spare_cluster {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${number}_$kind"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr kind
    }
    $tie setDoNotTouch 1
    incr number
  }
  return $cells
}

# Largest distance from a standard-cell site to the nearest spare cluster, sampled along every row
# every 0.54 um outside the macros. Fails over the reach.
proc report_spare_reach {cells reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict create]
  foreach inst $cells {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> number]} {
      lassign [$inst getLocation] x y
      dict set centres $number [list $x $y]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set step [expr {round(0.54 * $dbu)}]
  set worst 0.0
  set worst_place ""
  set samples 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set blocked 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set nearest 1e12
      dict for {number centre} $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_place [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      incr samples
    }
  }
  set worst_um [expr {$worst / $dbu}]
  puts [format "spares: %d clusters, farthest sampled site %.2f um from a cluster (%d samples, reach %.1f um)" \
    [dict size $centres] $worst_um $samples $reach]
  if {$worst_um > $reach} {
    error "spares: the site at $worst_place um lies [format %.2f $worst_um] um from the nearest cluster"
  }
}

# The start chain list with each new register ahead of the register it was stitched before; two
# stitched before the same register stand in the order of their insertion.
proc write_chain_file {start_file out_file insertions} {
  set ahead [dict create]
  foreach pair $insertions {
    lassign $pair new_name next_name
    dict lappend ahead $next_name $new_name
  }
  set input [open $start_file]
  set lines {}
  while {[gets $input line] >= 0} {
    lappend lines $line
  }
  close $input

  set counts [dict create]
  set current -1
  foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> current]} {
      dict set counts $current 0
    } elseif {$current >= 0 && [string match "  *" $line]} {
      set name [string map {\\ ""} [string trim $line]]
      if {[dict exists $ahead $name]} {
        dict incr counts $current [llength [dict get $ahead $name]]
      }
    }
  }

  set output [open $out_file w]
  set placed 0
  set current -1
  foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> current clock length]} {
      puts $output "chain $current $clock [expr {$length + [dict get $counts $current]}]"
      continue
    }
    if {$current >= 0 && [string match "  *" $line]} {
      set name [string map {\\ ""} [string trim $line]]
      if {[dict exists $ahead $name]} {
        foreach new_name [dict get $ahead $name] {
          puts $output "  [string map {\[ \\\[ \] \\\]} $new_name]"
          incr placed
        }
      }
    }
    puts $output $line
  }
  close $output
  if {$placed != [llength $insertions]} {
    error "chains: $placed of [llength $insertions] new registers found a place in $start_file"
  }
}
