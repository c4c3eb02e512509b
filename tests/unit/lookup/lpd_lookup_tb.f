rtl/lpd_pkg.sv
rtl/lpd_clock_gate.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/lpd_lookup.sv
tests/unit/lookup/lpd_lookup_tb.sv
