# Manifest of the hand-off folder, written once the views have passed their checks; run by tclsh
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)
set layout $env(HANDOFF_FROM)

proc written {file} {
  clock format [file mtime $file] -format "%Y-%m-%d %H:%M UTC" -timezone :UTC
}

# first entry of the earliest and the latest clock tree path of a clock pin in a Liberty view
proc clock_tree {view clock} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set pin [string range $text $start $end]
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\[,\"\]" $pin -> value]} {
      error "no ${kind}_clock_tree_path of $clock in $view"
    }
    lappend found $value
  }
  return $found
}

# commit of the checkout that wrote the views, and whether it held changes of its own
set commit [exec git rev-parse HEAD]
set changed [split [string trim [exec git status --porcelain]] \n]
set state [expr {[llength $changed] ? "the tree had uncommitted changes in [llength $changed] files" : "the tree was clean"}]

# The released product hands off func at both grades and shift, the derivative func and shift.
set modes [expr {[info exists env(HANDOFF_MODES)] ? $env(HANDOFF_MODES) : {func fast_func shift}}]
set product [expr {[info exists env(HANDOFF_PRODUCT)] ? $env(HANDOFF_PRODUCT) : "pnt"}]
set mode_views {
  func {"timing view of mode func at 1.0625 GHz at SS, 0.63 V, 100 C" "timing view of mode func at 1.0625 GHz at TT"
    "timing view of mode func at 1.0625 GHz at FF"}
  fast_func {"timing view of mode func at 1.1875 GHz at SS" "timing view of mode func at 1.1875 GHz at TT"
    "timing view of mode func at 1.1875 GHz at FF"}
  shift {"timing view of mode shift at SS" "timing view of mode shift at TT" "timing view of mode shift at FF"}
}
set mode_constraints {
  func "constraints of mode func at 1.0625 GHz, port budgets resolved to register clock pins"
  fast_func "constraints of mode func at 1.1875 GHz, likewise"
  shift "constraints of mode shift, likewise"
}

set files [list \
  pnt.gds "layout with the kit's cell layouts, the SRAMs as empty instances of their abstracts, as streamed for sign-off" \
  pnt.v "netlist of the final layout, fillers and taps left out" \
  pnt_pg.v "the same netlist with the VDD and VSS connections" \
  pnt.lef "abstract: outline, signal pins, M8 and M9 grid straps as supply pins, M1 to M7 blocked"]
foreach mode $modes {
  foreach corner {SS TT FF} contents [dict get $mode_views $mode] {
    lappend files pnt_${mode}_$corner.lib $contents
  }
}
lappend files \
  pnt_SS.spef "parasitics for the slow corner, extracted with the kit's rules" \
  pnt_FF.spef "parasitics for the fast corner, the same extraction, since the kit has one set of rules"
foreach mode $modes {
  lappend files pnt_$mode.sdc [dict get $mode_constraints $mode]
}
lappend files \
  lane_spread.txt "data-to-clock spread of each lane at SS and FF, from the routed database" \
  latency.txt "latency of the corrected bands in the testbench"

set handle [open $handoff/manifest.txt w]
puts $handle "Hand-off views of pnt[expr {$product eq "pnt" ? "" : " ($product)"}] for channel integration"
puts $handle ""
puts $handle "Written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -timezone :UTC] at commit $commit, where $state."
puts $handle "Layout: $layout/pnt.odb, written [written $layout/pnt.odb]."
foreach line [lrange $changed 0 19] {
  puts $handle "  changed: [string trim $line]"
}
puts $handle ""
puts $handle [format "%-64s  %-20s %s" sha256 file contents]
foreach {name contents} $files {
  if {![file exists $handoff/$name]} {
    puts stderr "handoff: $name is missing"
    exit 1
  }
  puts $handle [format "%-64s  %-20s %s" [lindex [exec sha256sum $handoff/$name] 0] $name $contents]
}
puts $handle ""
puts $handle "Clock insertion in the func views, without derates, at zero slew on the clock port: earliest and latest clock pin of a register or macro (ps)"
puts $handle [format "  %-10s %-17s %s" clock SS FF]
foreach clock {core_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 apb_clk} {
  set ranges {}
  foreach corner {SS FF} {
    lappend ranges [format "%.1f to %.1f" {*}[clock_tree $handoff/pnt_func_$corner.lib $clock]]
  }
  puts $handle [format "  %-10s %-17s %s" $clock {*}$ranges]
}
puts $handle ""
puts $handle "View checks:"
set results [open $work/checks/results.txt]
foreach line [split [string trim [read $results]] \n] {
  puts $handle "  $line"
}
close $results
close $handle
puts "handoff: [expr {[llength $files] / 2}] files listed in $handoff/manifest.txt"
