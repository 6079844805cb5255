rtl/pnt_pkg.sv
rtl/pnt_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_reset_sequencer.sv
rtl/pnt_reset.sv
rtl/pnt_regs_commit.sv
rtl/pnt_regs_status.sv
rtl/pnt_regs.sv
tests/unit/commit_read/pnt_commit_read_tb.sv
