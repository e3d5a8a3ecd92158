{
  "top": "ssb_tracker",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/sincos_table.sv",
    "rtl/capture.sv",
    "rtl/derotator.sv",
    "rtl/ref_feed.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/power_unit.sv",
    "rtl/map_update.sv",
    "rtl/candidates.sv",
    "rtl/sequencer.sv",
    "rtl/cfg_port.sv",
    "rtl/reg_file.sv",
    "rtl/track_loops.sv",
    "rtl/report.sv",
    "rtl/ssb_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "bench": {
    "top": "tb_ssb_tracker",
    "files": [
      "tb/tb_ssb_tracker.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=requests",
      "+test=snapshot",
      "+test=backpressure",
      "+test=handover",
      "+test=extremes",
      "+test=resets",
      "+test=reset_lengths",
      "+test=reset_port",
      "+test=reset_edges",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssb_model.py",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
