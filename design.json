{
  "top": "mooring_qp",
  "files": [
    "rtl/qp_sync.sv",
    "rtl/qp_clock_gate.sv",
    "rtl/qp_sram_512x64.sv",
    "rtl/qp_sram_256x64.sv",
    "rtl/qp_compress_3to2.sv",
    "rtl/qp_compress_4to2.sv",
    "rtl/qp_prefix_adder.sv",
    "rtl/qp_booth_multiplier.sv",
    "rtl/qp_mac_lane.sv",
    "rtl/qp_mac_engine.sv",
    "rtl/qp_matrix_mem.sv",
    "rtl/qp_vector_lane.sv",
    "rtl/qp_vector_unit.sv",
    "rtl/qp_sequencer.sv",
    "rtl/qp_clock_reset.sv",
    "rtl/qp_stream_in.sv",
    "rtl/qp_stream_out.sv",
    "rtl/qp_axil_if.sv",
    "rtl/qp_regs.sv",
    "rtl/mooring_qp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mooring_qp_tb",
    "files": [
      "tb/mooring_qp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=cold_reference",
      "+test=convergence",
      "+test=saturation",
      "+test=backpressure",
      "+test=frame_errors",
      "+test=start_races",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_edge",
      "+test=reset_valid"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mooring_qp.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mooring_qp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MPC Solver Hardware Generation Framework with Model-Specific Operation Fusion and Pruning"
    ]
  }
}
