rtl/lpd_reset.sv
tests/unit/reset/lpd_reset_tb.sv
