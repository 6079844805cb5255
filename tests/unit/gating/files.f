-f rtl/files.f
tb/models/fakeram_256x128.v
tb/models/fakeram_32x46.v
tb/pnt_tb_pkg.sv
tb/pnt_tb_lane.sv
tb/pnt_tb_apb.sv
tb/pnt_tb_monitor.sv
tb/pnt_tb.sv
tests/unit/gating/gate_edge_probe.sv
