rtl/lpd_pkg.sv
rtl/lpd_clock_gate.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram_256x64.sv
rtl/lpd_sram.sv
rtl/lpd_store.sv
tests/unit/store/lpd_store_tb.sv
