{
  "top": "lpd",
  "files": [
    "rtl/lpd_pkg.sv",
    "rtl/lpd_clock_gate.sv",
    "rtl/lpd_reset.sv",
    "rtl/lpd_fill_port.sv",
    "rtl/lpd_decode_byte.sv",
    "rtl/lpd_decode_run.sv",
    "rtl/lpd_decode_select.sv",
    "rtl/lpd_decode_body.sv",
    "rtl/lpd_length_decoder.sv",
    "rtl/lpd_decode_array.sv",
    "rtl/lpd_chain_segment.sv",
    "rtl/lpd_chain_select.sv",
    "rtl/lpd_chain_resolver.sv",
    "rtl/lpd_write_queue.sv",
    "rtl/lpd_sram.sv",
    "rtl/lpd_store.sv",
    "rtl/lpd_lookup.sv",
    "rtl/lpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpd_tb",
    "files": [
      "tb/lpd_model_pkg.sv",
      "tb/lpd_scoreboard_pkg.sv",
      "tb/lpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corpus",
      "+test=random",
      "+test=random_entry_fill",
      "+test=entry_fill",
      "+test=refill",
      "+test=sweep",
      "+test=reset_full +verilator+rand+reset+2",
      "+test=reset_ports",
      "+test=hazards",
      "+test=backpressure",
      "+test=queue_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lpd_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
