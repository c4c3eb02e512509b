rtl/lpd_pkg.sv
rtl/lpd_clock_gate.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/lpd_write_queue.sv
tests/unit/write_queue/lpd_write_queue_tb.sv
