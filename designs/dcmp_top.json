{
  "top": "dcmp_top",
  "files": [
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_sram_256x128.sv",
    "rtl/dcmp_sram_256x64.sv",
    "rtl/dcmp_fetch.sv",
    "rtl/dcmp_aligner.sv",
    "rtl/dcmp_table_build.sv",
    "rtl/dcmp_lit_decode.sv",
    "rtl/dcmp_tok_decode.sv",
    "rtl/dcmp_token_seq.sv",
    "rtl/dcmp_match_copy.sv",
    "rtl/dcmp_line_asm.sv",
    "rtl/dcmp_lane.sv",
    "rtl/dcmp_sync.sv",
    "rtl/dcmp_reset_sync.sv",
    "rtl/dcmp_dispatch.sv",
    "rtl/dcmp_axi_read.sv",
    "rtl/dcmp_concentrator.sv",
    "rtl/dcmp_apb_regs.sv",
    "rtl/dcmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb",
      "+test=min_reset",
      "+test=lanes",
      "+test=faults", "+test=read_errors", "+test=drain",
      "+test=stream_tail+error_tail+apb_reset_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dcmp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_top/settings.tcl",
    "sdc": [
      "constraints/dcmp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
