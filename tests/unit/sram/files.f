rtl/pnt_clock_gate.sv
rtl/pnt_sram_32x46.sv
rtl/pnt_sram_256x128.sv
tb/models/fakeram_32x46.v
tb/models/fakeram_256x128.v
tests/unit/probes/gate_probe.sv
tests/unit/sram/sram_tb.sv
