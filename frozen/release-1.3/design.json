{
  "top": "lpd",
  "files": [
    "frozen/release-1.3/rtl/lpd_pkg.sv",
    "frozen/release-1.3/rtl/lpd_clock_gate.sv",
    "frozen/release-1.3/rtl/lpd_reset.sv",
    "frozen/release-1.3/rtl/lpd_fill_port.sv",
    "frozen/release-1.3/rtl/lpd_decode_byte.sv",
    "frozen/release-1.3/rtl/lpd_decode_run.sv",
    "frozen/release-1.3/rtl/lpd_decode_select.sv",
    "frozen/release-1.3/rtl/lpd_decode_body.sv",
    "frozen/release-1.3/rtl/lpd_length_decoder.sv",
    "frozen/release-1.3/rtl/lpd_decode_array.sv",
    "frozen/release-1.3/rtl/lpd_chain_segment.sv",
    "frozen/release-1.3/rtl/lpd_chain_select.sv",
    "frozen/release-1.3/rtl/lpd_chain_resolver.sv",
    "frozen/release-1.3/rtl/lpd_write_queue.sv",
    "frozen/release-1.3/rtl/lpd_sram.sv",
    "frozen/release-1.3/rtl/lpd_store.sv",
    "frozen/release-1.3/rtl/lpd_lookup.sv",
    "frozen/release-1.3/rtl/lpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "frozen/release-1.3/tb/lpd_model_pkg.sv",
      "frozen/release-1.3/tb/lpd_scoreboard_pkg.sv",
      "frozen/release-1.3/tb/lpd_tb.sv"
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
      "+test=refill",
      "+test=sweep",
      "+test=reset_full +verilator+rand+reset+2",
      "+test=reset_ports",
      "+test=hazards",
      "+test=backpressure",
      "+test=queue_cases"
    ]
  },
  "spec": "frozen/release-1.3/interface.rst",
  "model": "frozen/release-1.3/tb/lpd_model_pkg.sv",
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
