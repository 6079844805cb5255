# Scan: flop swap after the floorplan, chains stitched by location after global placement

# SDFH has only QN, so a Q flop gets an inverter behind its scan twin
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    lassign $twin twin_name needs_inverter
    set name [$inst getName]
    # Synchronizer flops are LVT. At SS their resolution time constant is about 12 ps against
    # 21 ps in RVT, which the MTBF of the crossings needs (the plan, Synchronizer MTBF).
    if {[string match {*_sync.stage*} $name]} {
      regsub {_ASAP7_75t_\w+$} $twin_name {_ASAP7_75t_L} twin_name
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $pins {
      if {$pin eq "Q"} {
        set inverse [odb::dbNet_create $block "${name}_qn"]
        [$flop findITerm QN] connect $inverse
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "${name}_q_inv"]
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $net
        incr inverted
      } else {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $inverted with an inverter on Q"
}

# clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the first stage of a synchronizer: D comes from a flop of another clock or from an asynchronous port
proc first_sync_stage {flop domain async_ports} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $async_ports [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      return [expr {[clock_root [$clock getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# serpentine over columns of the given width, up one column and down the next
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# move the last flop that is not a first synchronizer stage to the end of the chain
proc chain_tail {chain first_stages} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $first_stages [lindex $chain $i]]} {
      set flop [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $flop]]
    }
  }
  error "scan: every flop of a chain is a first synchronizer stage"
}

# A net that nothing reads goes, with the cells that drove only it (the tie and its buffers),
# so that no second driver stays on the name of the port it used to reach.
proc remove_unread_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread_net $input
    }
  }
}

proc connect_chain {block index chain} {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out leaves its constant driver and joins the last flop's output
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unread_net $old
  }
  $port connect $previous
}

proc stitch_scan_chains {chain_file} {
  global scan_domains core_scan_chains async_reset_ports
  set block [ord::get_db_block]

  # flops by clock domain
  set domains [dict create]
  set first_stages [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {[lsearch -exact $scan_domains $domain] < 0} {
      error "scan: [$inst getName] is clocked from '$domain', outside the scan domains"
    }
    dict lappend domains $domain $inst
    if {[first_sync_stage $inst $domain $async_reset_ports]} {
      dict set first_stages $inst 1
    }
  }

  # one chain for each lane and for the register file, the core cut into equal runs
  set chains {}
  foreach domain {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk} {
    lappend chains [list $domain [serpentine [dict get $domains $domain] 5000]]
  }
  set core [serpentine [dict get $domains core_clk] 10000]
  set total [llength $core]
  for {set i 0} {$i < $core_scan_chains} {incr i} {
    set first [expr {$i * $total / $core_scan_chains}]
    set last [expr {($i + 1) * $total / $core_scan_chains - 1}]
    lappend chains [list core_clk [lrange $core $first $last]]
  }

  set handle [open $chain_file w]
  puts $handle "# chain clock length, then the flops from scan_in to scan_out; every stage inverts (SI from QN)"
  set index 0
  foreach item $chains {
    lassign $item domain chain
    set chain [chain_tail $chain $first_stages]
    connect_chain $block $index $chain
    puts $handle "chain $index $domain [llength $chain]"
    foreach flop $chain {
      puts $handle "  [$flop getName]"
    }
    puts "scan: chain $index on $domain, [llength $chain] flops"
    incr index
  }
  close $handle
  puts "scan: [dict size $first_stages] first synchronizer stages kept off the chain ends"
}
