sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram_256x64.sv
rtl/lpd_pkg.sv
rtl/lpd_clock_gate.sv
rtl/lpd_reset.sv
rtl/lpd_fill_port.sv
rtl/lpd_decode_byte.sv
rtl/lpd_decode_run.sv
rtl/lpd_decode_select.sv
rtl/lpd_decode_body.sv
rtl/lpd_length_decoder.sv
rtl/lpd_decode_array.sv
rtl/lpd_chain_segment.sv
rtl/lpd_chain_select.sv
rtl/lpd_chain_resolver.sv
rtl/lpd_write_queue.sv
rtl/lpd_sram.sv
rtl/lpd_store.sv
rtl/lpd_lookup.sv
rtl/lpd.sv
tests/unit/lpd/lpd_smoke_tb.sv
