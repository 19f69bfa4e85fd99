{
  "top": "mapping_slice",
  "files": [
    "rtl/sizing/mapping_sizing_w4.sv",
    "rtl/mapping_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/ram_256x64.sv",
    "rtl/march_bist.sv",
    "rtl/slice_*.sv",
    "rtl/mapping_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mapping_engine_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "rtl/reset_sync.sv",
      "rtl/regfile_128x64.sv",
      "rtl/engine_*.sv",
      "rtl/config_*.sv",
      "rtl/ring_node.sv",
      "rtl/tap_*.sv",
      "rtl/mapping_engine.sv",
      "tb/mapping_model.sv",
      "tb/mapping_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=storm",
      "+test=tables",
      "+test=commit",
      "+test=backpressure",
      "+test=hot",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=tap",
      "+test=shift"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/mapping_slice.mk",
    "sdc": [
      "constraints/mapping_slice.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "spec": "doc/plan.rst",
  "model": "tb/mapping_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
