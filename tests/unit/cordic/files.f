rtl/pnt_pkg.sv
rtl/pnt_clock_gate.sv
rtl/pnt_cordic.sv
tests/unit/probes/gate_probe.sv
tests/unit/cordic/pnt_cordic_tb.sv
