{
  "top": "matcher",
  "files": [
    "rtl/matcher_pkg.sv",
    "rtl/ram/fakeram7_64x256.sv",
    "rtl/ram/fakeram_256x128.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/directory_ram.sv",
    "rtl/leaf_ram.sv",
    "rtl/event_buffer.sv",
    "rtl/table_writer.sv",
    "rtl/descent.sv",
    "rtl/cluster_queue.sv",
    "rtl/bank_scheduler.sv",
    "rtl/predicate_lane.sv",
    "rtl/dedup_cam.sv",
    "rtl/result_packer.sv",
    "rtl/match_stage.sv",
    "rtl/match_partition.sv",
    "rtl/clock_reset.sv",
    "rtl/ahb_slave.sv",
    "rtl/table_loader.sv",
    "rtl/event_ingress.sv",
    "rtl/broadcast_pipe.sv",
    "rtl/merge_node.sv",
    "rtl/match_dedup.sv",
    "rtl/matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk_0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk_1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk_2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk_3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "matcher_tb",
    "files": [
      "tb/matcher_model.sv",
      "tb/matcher_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency+range_edges",
      "+test=bank_layouts+rated_pace",
      "+test=repeats+dedup",
      "+test=backpressure",
      "+test=table_order+partition_tables",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min+test_modes",
      "+test=overflow+cluster_mix",
      "+test=malformed+slot_return",
      "+test=ahb+ahb_bursts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/matcher_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "match_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/matcher/matcher.mk",
    "sdc": [
      "constraints/matcher.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "MATCHER_LANES8"
  ]
}
