{
  "top": "btu_slice",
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
    "rtl/btu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btu_slice_tb",
    "files": [
      "tb/btu_tb_case_pkg.sv",
      "tb/btu_tb_scoreboard_pkg.sv",
      "tb/btu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=split",
      "+test=loop",
      "+test=backpressure",
      "+test=reset",
      "+test=workload",
      "+test=dense",
      "+test=jobs",
      "+test=refused",
      "+test=geometry"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/btu_slice/config.mk",
    "sdc": [
      "constraints/btu_slice.func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btu_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "goal": {
    "figure": null,
    "claimed": null
  }
}