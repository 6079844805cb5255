# Chain table for the scan shift testbench: one word a chain, {clock index, length} in hex
lassign $argv chain_file table_file layout

# A chain list written after the layout belongs to a newer placement.
if {[file mtime $chain_file] > [file mtime $layout]} {
  error "scan table: $chain_file is newer than $layout"
}
set clocks {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk core_clk}

set handle [open $chain_file]
set chains {}
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    set clock_index [lsearch -exact $clocks $clock]
    if {$clock_index < 0 || $index != [llength $chains]} {
      error "scan table: unexpected line '$line'"
    }
    lappend chains [list $clock_index $length]
  }
}
close $handle
if {[llength $chains] != 16} {
  error "scan table: [llength $chains] chains in $chain_file, 16 expected"
}

set handle [open $table_file w]
set flops 0
foreach chain $chains {
  lassign $chain clock_index length
  puts $handle [format "%x%04x" $clock_index $length]
  incr flops $length
}
close $handle
puts "scan table: 16 chains, $flops flops"
