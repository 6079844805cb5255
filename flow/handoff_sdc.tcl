# Constraints of one mode as the final layout is timed. The port budgets' reference registers are
# resolved here, so the file reads without the helper that the project's constraints source.
set handoff $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $work/pnt.odb
read_spef $work/pnt.spef

set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 2 $handoff/[file tail $env(HANDOFF_SDC)]
