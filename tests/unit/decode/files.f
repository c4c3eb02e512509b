rtl/lpd_pkg.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/lpd_clock_gate.sv
rtl/lpd_decode_byte.sv
rtl/lpd_decode_body.sv
rtl/lpd_decode_run.sv
rtl/lpd_decode_select.sv
rtl/lpd_length_decoder.sv
rtl/lpd_decode_array.sv
tests/unit/decode/tb_decode.sv
