rtl/pnt_pkg.sv
rtl/pnt_cordic.sv
tests/unit/cordic/pnt_cordic_tb.sv
