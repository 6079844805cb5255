# Threshold recovery on the repaired, extracted database: logic cells with setup slack at the slow
# corner move up one threshold (SLVT to LVT, LVT to RVT), in passes from the largest slack down.
# A move keeps the cell's footprint and pins, so no wire changes. After each pass, moved cells on
# paths that fall under the margin, setup at the slow corner or hold at the fast one, go back.
# Registers, clock gates and clock-tree cells keep their threshold, since they set the clock arrivals,
# and so do cells held against change (spares, port buffers).

proc higher_threshold {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} higher]} {
    return $higher
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} higher]} {
    return $higher
  }
  return ""
}

proc recovery_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# worst setup slack over the cell's pins, in ps
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# moved cells on paths under the margin; each is set back to its old master
proc restore_on_failing_paths {moved_var min_delay margin corner} {
  upvar $moved_var moved
  set path_delay [expr {$min_delay ? "min" : "max"}]
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -slack_max [expr {$margin - 1e-3}] \
    -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set restored 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[info exists moved($name)]} {
        $inst swapMaster [[ord::get_db] findMaster $moved($name)]
        unset moved($name)
        incr restored
      }
    }
  }
  return $restored
}

proc recover_thresholds {thresholds setup_margin hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set moved {}
  foreach threshold $thresholds {
    set pass_moves {}
    foreach inst [$block getInsts] {
      if {![recovery_candidate $inst]} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [higher_threshold $old]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} {
        continue
      }
      if {[instance_setup_slack $inst] > $threshold} {
        lappend pass_moves [list $inst $old $new]
      }
    }
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    foreach move $pass_moves {
      lassign $move inst old new
      $inst swapMaster [$db findMaster $new]
      set name [$inst getName]
      # a cell moved twice goes back to its first master
      if {![info exists moved($name)]} {
        set moved($name) $old
      }
    }

    set restored 0
    for {set round 0} {$round < 50} {incr round} {
      set count [restore_on_failing_paths moved 0 $setup_margin slow]
      incr count [restore_on_failing_paths moved 1 $hold_margin fast]
      incr restored $count
      if {$count == 0} {
        break
      }
    }
    # A weaker driver can break a slew or load limit. Then the whole pass goes back.
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limit_misses} {
      foreach move $pass_moves {
        lassign $move inst old new
        set name [$inst getName]
        if {[info exists moved($name)] && [[$inst getMaster] getName] eq $new} {
          $inst swapMaster [$db findMaster $old]
          if {$moved($name) eq $old} {
            unset moved($name)
          }
          incr restored
        }
      }
    }
    puts [format "threshold_recovery: slack over %s ps, %d cells moved up, %d set back, %d moved in all" \
      $threshold [llength $pass_moves] $restored [array size moved]]
  }
  return [array size moved]
}
