{
  "top": "tasu_slice",
  "files": [
    "build/slice_1500/src/rtl/tasu_pkg.sv",
    "build/slice_1500/src/rtl/tasu_clock_gate.sv",
    "build/slice_1500/src/rtl/tasu_chain_stage.sv",
    "build/slice_1500/src/rtl/tasu_key_compare.sv",
    "build/slice_1500/src/rtl/tasu_found_flags.sv",
    "build/slice_1500/src/rtl/tasu_peel.sv",
    "build/slice_1500/src/rtl/tasu_tag_queue.sv",
    "build/slice_1500/src/rtl/tasu_fp16_one_minus.sv",
    "build/slice_1500/src/rtl/tasu_fp16_fma.sv",
    "build/slice_1500/src/rtl/tasu_blend_lane.sv",
    "build/slice_1500/src/rtl/tasu_color_flags.sv",
    "build/slice_1500/src/rtl/tasu_blend.sv",
    "build/slice_1500/src/rtl/tasu_drain_hold.sv",
    "build/slice_1500/src/rtl/tasu_slice.sv"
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
      "build/slice_1500/src/models/fakeregfile_128x64.sv",
      "build/slice_1500/src/rtl/tasu_sram_128x64.sv",
      "build/slice_1500/src/rtl/tasu_reset.sv",
      "build/slice_1500/src/rtl/tasu_frag_input.sv",
      "build/slice_1500/src/rtl/tasu_pass_control.sv",
      "build/slice_1500/src/rtl/tasu_return_buffer.sv",
      "build/slice_1500/src/rtl/tasu_blend_issue.sv",
      "build/slice_1500/src/rtl/tasu_tag_output.sv",
      "build/slice_1500/src/rtl/tasu_east.sv",
      "build/slice_1500/src/rtl/tasu_top.sv",
      "build/slice_1500/src/tb/tasu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/slice_1500/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "model": "build/slice_1500/src/model/tasu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tasu_slice_1500.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
