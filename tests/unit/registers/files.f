rtl/pnt_pkg.sv
rtl/pnt_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_regs_commit.sv
rtl/pnt_regs_status.sv
rtl/pnt_regs.sv
tests/unit/probes/gate_probe.sv
tests/unit/registers/pnt_regs_tb.sv
