{
  "top": "tasu_top",
  "files": [
    "rtl/tasu_pkg.sv",
    "rtl/tasu_clock_gate.sv",
    "rtl/tasu_chain_stage.sv",
    "rtl/tasu_key_compare.sv",
    "rtl/tasu_found_flags.sv",
    "rtl/tasu_peel.sv",
    "rtl/tasu_tag_queue.sv",
    "rtl/tasu_fp16_one_minus.sv",
    "rtl/tasu_fp16_fma.sv",
    "rtl/tasu_blend_lane.sv",
    "rtl/tasu_color_flags.sv",
    "rtl/tasu_blend.sv",
    "rtl/tasu_drain_hold.sv",
    "rtl/tasu_slice.sv",
    "rtl/tasu_sram_128x64.sv",
    "rtl/tasu_reset.sv",
    "rtl/tasu_frag_input.sv",
    "rtl/tasu_pass_control.sv",
    "rtl/tasu_return_buffer.sv",
    "rtl/tasu_blend_issue.sv",
    "rtl/tasu_tag_output.sv",
    "rtl/tasu_east.sv",
    "rtl/tasu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "tb/tasu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=equal",
      "+test=twoprim",
      "+test=passlimit",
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
  "model": "model/tasu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "tasu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tasu_top.func.sdc"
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
