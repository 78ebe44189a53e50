{
  "top": "orinoco_tile",
  "files": [
    "rtl/orinoco_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/fp32_add.sv",
    "rtl/common/fp32_mul.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/orinoco_tile.sv",
    "rtl/tile/tile_accumulator.sv",
    "rtl/tile/tile_delay.sv",
    "rtl/tile/tile_input_buffer.sv",
    "rtl/tile/tile_merge_control.sv",
    "rtl/tile/tile_multiply_lanes.sv",
    "rtl/tile/tile_pointer_fifo.sv",
    "rtl/tile/tile_reduction.sv",
    "rtl/tile/tile_result_out.sv",
    "rtl/tile/tile_search.sv",
    "rtl/tile/tile_segment_tree.sv",
    "rtl/tile/tile_tree_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "orinoco_spmv_tb",
    "files": [
      "rtl/top/distributor.sv",
      "rtl/top/fixup.sv",
      "rtl/top/gather_stage.sv",
      "rtl/top/orinoco_spmv.sv",
      "rtl/top/ptr_arbiter.sv",
      "rtl/top/ptr_loader.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/reg_shell.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/result_stage.sv",
      "rtl/top/sram_256x64.sv",
      "rtl/top/sram_bist.sv",
      "tb/orinoco_spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random +case=random +seed=1",
      "+test=random +case=random_long +seed=2",
      "+test=edges +case=edges",
      "+test=random +case=edges +seed=7",
      "+test=b2b +case=b2b +seed=3",
      "+test=core_reset +case=reset",
      "+test=register_reset +case=reset +seed=5",
      "+test=bist +case=b2b +seed=6",
      "+test=fp_special +case=fp_special",
      "+test=random +case=fp_special +seed=8",
      "+test=random +case=wide +seed=9"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/orinoco_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orinoco_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nnz_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
