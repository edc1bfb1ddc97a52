{
  "top": "dcmp_lane",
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
    "rtl/dcmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "rtl/dcmp_sync.sv",
      "rtl/dcmp_reset_sync.sv",
      "rtl/dcmp_dispatch.sv",
      "rtl/dcmp_axi_read.sv",
      "rtl/dcmp_concentrator.sv",
      "rtl/dcmp_apb_regs.sv",
      "rtl/dcmp_top.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_lane/settings.tcl",
    "sdc": [
      "constraints/dcmp_lane.func.sdc"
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
