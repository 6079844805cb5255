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
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr changed
        }
      }
    }
  }
  clock {
    set weak [$db findMaster BUFx2_ASAP7_75t_R]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [$inst swapMaster $weak]} {
          incr changed
        }
      }
    }
  }
  lane {
    set data_net [[$block findBTerm {rx0_data[0]}] getNet]
    foreach iterm [$data_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set clock_pin [[$iterm getInst] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$block findBTerm fwd_clk0] getNet]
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
