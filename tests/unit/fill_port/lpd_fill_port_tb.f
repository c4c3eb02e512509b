rtl/lpd_pkg.sv
rtl/lpd_clock_gate.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/lpd_fill_port.sv
tests/unit/fill_port/lpd_fill_port_tb.sv
