{
  "top": "toccoa_btu",
  "files": [
    "rtl/btu_pkg.sv",
    "rtl/btu_clock_gate.sv",
    "rtl/btu_sync.sv",
    "rtl/btu_queue.sv",
    "rtl/btu_rr_arbiter.sv",
    "rtl/btu_sram_64x256.sv",
    "rtl/btu_sram_256x128.sv",
    "rtl/btu_node_xform.sv",
    "rtl/btu_slab_test.sv",
    "rtl/btu_child_test.sv",
    "rtl/btu_survivor_sort.sv",
    "rtl/btu_slot_ctrl.sv",
    "rtl/btu_beam_table.sv",
    "rtl/btu_node_buf.sv",
    "rtl/btu_split_descend.sv",
    "rtl/btu_stack.sv",
    "rtl/btu_req_issue.sv",
    "rtl/btu_out_queue.sv",
    "rtl/btu_slice.sv",
    "rtl/btu_reset.sv",
    "rtl/btu_dispatch.sv",
    "rtl/btu_tag_fifo.sv",
    "rtl/btu_node_arb.sv",
    "rtl/btu_node_ret.sv",
    "rtl/btu_merge.sv",
    "rtl/btu_collect.sv",
    "rtl/btu_apb_regs.sv",
    "rtl/toccoa_btu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toccoa_btu_tb",
    "files": [
      "tb/btu_tb_case_pkg.sv",
      "tb/btu_tb_scoreboard_pkg.sv",
      "tb/btu_tb_node_cache.sv",
      "tb/toccoa_btu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=dense",
      "+test=backpressure",
      "+test=split",
      "+test=cache_late",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=geometry",
      "+test=slice_rate",
      "+test=config_reset"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "btu_slice"
  ],
  "flow": {
    "config": "flow/toccoa_btu/config.mk",
    "sdc": [
      "constraints/toccoa_btu.func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btu_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_visits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}