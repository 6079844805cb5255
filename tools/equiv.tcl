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

write_verilog $env(EQUIV_NETLIST)
