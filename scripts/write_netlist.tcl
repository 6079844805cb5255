# Netlist of a layout stage for gate-level simulation, with an optional spoiled copy for the checks' own
# failing runs (NETLIST_SPOIL = scan or reset)
read_db $env(CHECK_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# flop behind a port, through buffers and inverters
proc port_flop {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "netlist: no flop found behind $port"
}

# flops of one chain in shift order
proc chain_flops {chain_file index} {
  set handle [open $chain_file]
  set flops {}
  set current -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
      set current $number
    } elseif {$current == $index && [string trim $line] ne ""} {
      lappend flops [string trim $line]
    }
  }
  close $handle
  return $flops
}

set spoil [expr {[info exists env(NETLIST_SPOIL)] ? $env(NETLIST_SPOIL) : ""}]
switch -- $spoil {
  "" {}
  scan {
    # flop 100 of chain 7 takes the scan input of flop 99, which drops flop 99 from the chain
    set flops [chain_flops $env(CHAIN_FILE) 7]
    set skipped [$block findInst [lindex $flops 99]]
    set moved [$block findInst [lindex $flops 100]]
    set scan_input [$moved findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$skipped findITerm SI] getNet]
    puts "netlist: SI of [$moved getName] moved to the scan input of [$skipped getName]"
  }
  reset {
    # the out_valid register holds its own output, which is what it does with its reset logic removed
    set flop [port_flop $block out_valid]
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
    puts "netlist: D of [$flop getName] tied to its own QN"
  }
  default {
    error "netlist: unknown spoil '$spoil'"
  }
}

set netlist $env(CHECK_NETLIST)
write_verilog $netlist.layout

# The kit ships cell models for RVT only, and every Vt has the same function, so LVT and SLVT cells
# are simulated with their RVT twins.
set handle [open $netlist.layout]
set text [read $handle]
close $handle
set count [regsub -all {_ASAP7_75t_S?L\M} $text {_ASAP7_75t_R} text]
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
file delete $netlist.layout
puts "netlist: [llength [$block getInsts]] instances, $count LVT and SLVT cells mapped to RVT models"
