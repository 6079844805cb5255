rtl/pnt_pkg.sv
rtl/pnt_clock_gate.sv
rtl/pnt_cordic.sv
rtl/pnt_smoother_multiplier.sv
rtl/pnt_smoother_divider.sv
rtl/pnt_smoother_filter.sv
rtl/pnt_smoother.sv
tests/unit/probes/gate_probe.sv
tests/unit/smoother/pnt_smoother_tb.sv
