rtl/pnt_pkg.sv
rtl/pnt_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_reset_sequencer.sv
rtl/pnt_reset.sv
rtl/pnt_rx_lane.sv
rtl/pnt_align.sv
tests/unit/probes/gate_probe.sv
tests/unit/lanes/lanes_tb.sv
