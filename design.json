{
  "top": "brezice_gdr",
  "files": [
    "rtl/aligner.sv",
    "rtl/best_select.sv",
    "rtl/boundary_tracker.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/colloc_store.sv",
    "rtl/config_sync.sv",
    "rtl/constraint_checker.sv",
    "rtl/flag_map.sv",
    "rtl/merge_filter_gate.sv",
    "rtl/pass_sequencer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_packer.sv",
    "rtl/ring_node.sv",
    "rtl/sad_tree.sv",
    "rtl/search_array.sv",
    "rtl/seed_intake.sv",
    "rtl/synchronizer.sv",
    "rtl/window_bank.sv",
    "rtl/window_buffer.sv",
    "rtl/brezice_gdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "brezice_gdr_tb",
    "files": [
      "tb/brezice_gdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=restart",
      "+test=window_edges",
      "+test=strip_gaps",
      "+test=block_order",
      "+test=picture_behind",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=idle",
      "+test=ring_registers",
      "+test=stream_rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brezice_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
