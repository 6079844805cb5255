rtl/pnt_pkg.sv
rtl/pnt_clock_gate.sv
rtl/pnt_xcorr_round.sv
rtl/pnt_sram_32x46.sv
rtl/pnt_xcorr.sv
tb/models/fakeram_32x46.v
tests/unit/correlator/pnt_xcorr_tb.sv
