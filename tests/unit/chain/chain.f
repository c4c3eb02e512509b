../../../rtl/lpd_pkg.sv
../../../rtl/lpd_clock_gate.sv
../../../sim/ICGx1_ASAP7_75t_L.sv
../../../rtl/lpd_chain_segment.sv
../../../rtl/lpd_chain_select.sv
../../../rtl/lpd_chain_resolver.sv
lpd_chain_tb.sv
