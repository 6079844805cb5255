rtl/pnt_pkg.sv
rtl/pnt_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_reset_sequencer.sv
rtl/pnt_reset.sv
rtl/pnt_regs_commit.sv
rtl/pnt_regs_status.sv
rtl/pnt_regs.sv
tests/unit/reset_order/sync_probe.sv
tests/unit/reset_order/pnt_reset_order_case.sv
tests/unit/reset_order/pnt_reset_order_tb.sv
