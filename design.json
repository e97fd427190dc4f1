{
  "top": "retimer",
  "files": [
    "rtl/retimer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/field_bank.sv",
    "rtl/crossbar.sv",
    "rtl/trajectory_lane.sv",
    "rtl/trajectory_buffer.sv",
    "rtl/ingest.sv",
    "rtl/layer_unit.sv",
    "rtl/egress.sv",
    "rtl/revision_tie.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/memory_bist.sv",
    "rtl/retimer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "retimer_tb",
    "files": [
      "tb/retimer_model_pkg.sv",
      "tb/retimer_stimulus_pkg.sv",
      "tb/retimer_tb.sv"
    ],
    "inc": [],
    "defines": [
      "RETIMER_REVISION=8'h20"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +then=bist_quiet",
      "+test=ring_reset +then=reset_sequence",
      "+test=short_reset +then=lane_reset",
      "+test=config_change",
      "+test=vertical",
      "+test=stripe",
      "+test=bist +then=bist_reset,bist_write_reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=commit +then=layer",
      "+test=ring +then=commit_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lookup_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_interval_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
