{
  "top": "rsu_slice",
  "files": [
    "rtl/common/rsu_sram.sv",
    "rtl/common/rsu_clock_gate.sv",
    "rtl/common/rsu_skid.sv",
    "rtl/slice/rsu_write_rotate.sv",
    "rtl/slice/rsu_write_queue.sv",
    "rtl/slice/rsu_lane.sv",
    "rtl/slice/rsu_completion_queue.sv",
    "rtl/slice/rsu_drain.sv",
    "rtl/slice/rsu_drain_output.sv",
    "rtl/slice/rsu_buffer.sv",
    "rtl/slice/rsu_bist.sv",
    "rtl/slice/rsu_context_table.sv",
    "rtl/slice/rsu_range_table.sv",
    "rtl/slice/rsu_fragment_pipe.sv",
    "rtl/slice/rsu_slow_path.sv",
    "rtl/slice/rsu_aging.sv",
    "rtl/slice/rsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsu_slice_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/rsu_model_pkg.sv",
      "tb/rsu_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=orders",
      "+test=backtoback",
      "+test=overlap_dup",
      "+test=slowpath",
      "+test=nocontext",
      "+test=aging",
      "+test=backpressure",
      "+test=drain4k",
      "+test=latency",
      "+test=virus",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsu_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/slice.mk",
    "sdc": [
      "constraints/rsu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles_4k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
