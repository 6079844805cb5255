# A spoiled copy of a layout stage for the failing runs of the own checks (LAYOUT_SPOIL):
#   vt     every RVT cell that has an SLVT twin becomes SLVT
#   clock  every buffer of the clock trees becomes a BUFx2
#   lane   the capture register of rx0_data[0] is clocked from the fwd_clk0 pin, ahead of its lane
read_db $env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set changed 0

switch -- $env(LAYOUT_SPOIL) {
  vt {
    foreach inst [$block getInsts] {
      if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
          incr changed
        }
      }
    }
  }
  clock {
    # buffers and inverters between the clock ports and the register clock pins, through clock gates
    set weak [$db findMaster BUFx2_ASAP7_75t_R]
    set visited [dict create]
    set pending {}
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lappend pending [$clock_pin getNet]
      }
    }
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend pending [[$inst findITerm A] getNet]
          if {[string match BUF* $master]} {
            $inst setDoNotTouch 0
            if {[$inst swapMaster $weak]} {
              incr changed
            }
          }
        } elseif {[string match ICG* $master]} {
          lappend pending [[$inst findITerm CLK] getNet]
        }
      }
    }
  }
  lane {
    # the capture register may sit behind the port's input buffers
    set pending [list [[$block findBTerm {rx0_data[0]}] getNet]]
    set loads {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set clock_pin [[$iterm getInst] findITerm CLK]
        set port_net [[$block findBTerm fwd_clk0] getNet]
        [$clock_pin getNet] setDoNotTouch 0
        $port_net setDoNotTouch 0
        $clock_pin disconnect
        $clock_pin connect $port_net
        incr changed
      }
    }
  }
  default {
    error "spoil: unknown kind '$env(LAYOUT_SPOIL)'"
  }
}
if {$changed == 0} {
  error "spoil: nothing changed for '$env(LAYOUT_SPOIL)'"
}
puts "spoil: $env(LAYOUT_SPOIL), $changed cells changed"
write_db $env(SPOILED_DB)
