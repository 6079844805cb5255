# Placed netlist for the equivalence check, without the scan outputs (laypnr)
read_db $env(EQUIV_DB)
set block [ord::get_db_block]

# The reference ties scan_out to 0, so both sides drop those ports and the check holds scan_en at 0.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equiv: $removed scan outputs removed"

# EQUIV_SPOIL=1 inverts out_valid at its driver, a fault that the check must find (exit 1)
if {[info exists env(EQUIV_SPOIL)] && $env(EQUIV_SPOIL) ne ""} {
  set db [ord::get_db]
  foreach iterm [[[$block findBTerm out_valid] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      $driver swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
    } elseif {[regexp {^BUF} $master]} {
      $driver swapMaster [$db findMaster INVx2_ASAP7_75t_R]
    } else {
      error "equiv: out_valid is driven by $master, which the spoil cannot invert"
    }
    puts "equiv: spoiled: [$driver getName] was $master, now [[$driver getMaster] getName]"
  }
}

write_verilog $env(EQUIV_NETLIST)
