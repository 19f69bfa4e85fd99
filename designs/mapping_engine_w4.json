{
  "top": "mapping_engine",
  "files": [
    "rtl/sizing/mapping_sizing_w4.sv",
    "rtl/mapping_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/ram_256x64.sv",
    "rtl/march_bist.sv",
    "rtl/slice_*.sv",
    "rtl/mapping_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/regfile_128x64.sv",
    "rtl/engine_*.sv",
    "rtl/config_*.sv",
    "rtl/ring_node.sv",
    "rtl/tap_*.sv",
    "rtl/mapping_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "mapping_engine_tb",
    "files": [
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
      "+test=tap +fault_macro=u_slice0.u_reverse_table.g_way[3].u_ram.u_macro",
      "+test=bist_fault +fault_macro=u_slice1.u_forward_table.g_way[2].u_ram.u_macro",
      "+test=bist_fault +fault_macro=u_reorder_buffer.u_source.u_macro",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "mapping_slice",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/mapping_engine.mk",
    "sdc": [
      "constraints/mapping_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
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
