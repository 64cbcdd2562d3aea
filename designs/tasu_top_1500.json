{
  "top": "tasu_top",
  "files": [
    "build/top_1500/src/rtl/tasu_pkg.sv",
    "build/top_1500/src/rtl/tasu_clock_gate.sv",
    "build/top_1500/src/rtl/tasu_chain_stage.sv",
    "build/top_1500/src/rtl/tasu_key_compare.sv",
    "build/top_1500/src/rtl/tasu_found_flags.sv",
    "build/top_1500/src/rtl/tasu_peel.sv",
    "build/top_1500/src/rtl/tasu_tag_queue.sv",
    "build/top_1500/src/rtl/tasu_fp16_one_minus.sv",
    "build/top_1500/src/rtl/tasu_fp16_fma.sv",
    "build/top_1500/src/rtl/tasu_blend_lane.sv",
    "build/top_1500/src/rtl/tasu_color_flags.sv",
    "build/top_1500/src/rtl/tasu_blend.sv",
    "build/top_1500/src/rtl/tasu_drain_hold.sv",
    "build/top_1500/src/rtl/tasu_slice.sv",
    "build/top_1500/src/rtl/tasu_sram_128x64.sv",
    "build/top_1500/src/rtl/tasu_reset.sv",
    "build/top_1500/src/rtl/tasu_frag_input.sv",
    "build/top_1500/src/rtl/tasu_pass_control.sv",
    "build/top_1500/src/rtl/tasu_return_buffer.sv",
    "build/top_1500/src/rtl/tasu_blend_issue.sv",
    "build/top_1500/src/rtl/tasu_tag_output.sv",
    "build/top_1500/src/rtl/tasu_east.sv",
    "build/top_1500/src/rtl/tasu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tasu_tb",
    "files": [
      "build/top_1500/src/tb/tasu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/top_1500/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=equal",
      "+test=twoprim",
      "+test=resetlimit",
      "+test=shorttiles",
      "+test=starve",
      "+test=reset",
      "+test=empty",
      "+test=credits",
      "+test=blend",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/top_1500/src/model/tasu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "tasu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tasu_top_1500.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frag_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
