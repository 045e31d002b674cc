{
  "top": "tks_top",
  "files": [
    "rtl/tks_pkg.sv",
    "rtl/tks_clock_gate.sv",
    "rtl/tks_bitonic_sorter.sv",
    "rtl/tks_bitonic_stage.sv",
    "rtl/tks_compare_exchange.sv",
    "rtl/tks_tile_buffer.sv",
    "rtl/tks_tile_credit.sv",
    "rtl/tks_tile_filter.sv",
    "rtl/tks_tile_output.sv",
    "rtl/tks_tile_threshold.sv",
    "rtl/tks_tile.sv",
    "rtl/tks_axil_regs.sv",
    "rtl/tks_counters.sv",
    "rtl/tks_feeder.sv",
    "rtl/tks_heap.sv",
    "rtl/tks_heap_compare.sv",
    "rtl/tks_heap_flags.sv",
    "rtl/tks_heap_flop_level.sv",
    "rtl/tks_heap_issue.sv",
    "rtl/tks_heap_queue.sv",
    "rtl/tks_heap_select.sv",
    "rtl/tks_heap_sram_level.sv",
    "rtl/tks_heap_stage.sv",
    "rtl/tks_merge_node.sv",
    "rtl/tks_merge_tree.sv",
    "rtl/tks_query_ctrl.sv",
    "rtl/tks_relay.sv",
    "rtl/tks_reset_pipe.sv",
    "rtl/tks_results.sv",
    "rtl/tks_select.sv",
    "rtl/tks_sram_1r1w.sv",
    "rtl/tks_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tks_tb",
    "files": [
      "tb/tks_bank.sv",
      "tb/tks_result_checker.sv",
      "tb/tks_axil_master.sv",
      "tb/tks_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kvalues +seed=1",
      "+test=single",
      "+test=lastfilter",
      "+test=backpressure",
      "+test=commands",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=axil",
      "+test=drains",
      "+test=tag_pointer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tks_model.py",
  "macros": [
    "tks_tile",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tks_top.tcl",
    "sdc": [
      "constraints/tks_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scores_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
