rtl/pnt_pkg.sv
rtl/pnt_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_regs_commit.sv
rtl/pnt_regs_status.sv
rtl/pnt_regs.sv
tests/unit/status/status_tb.sv
