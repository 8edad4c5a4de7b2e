{
  "top": "mlse_top",
  "files": [
    "build/mlse_top_eco1/src/rtl/mlse_pkg.sv",
    "build/mlse_top_eco1/src/rtl/mlse_clock_gate.sv",
    "build/mlse_top_eco1/src/rtl/mlse_reset_sync.sv",
    "build/mlse_top_eco1/src/rtl/mlse_stage_register.sv",
    "build/mlse_top_eco1/src/rtl/mlse_minplus.sv",
    "build/mlse_top_eco1/src/rtl/mlse_branch_metrics.sv",
    "build/mlse_top_eco1/src/rtl/mlse_position_decoder.sv",
    "build/mlse_top_eco1/src/rtl/mlse_target_bank.sv",
    "build/mlse_top_eco1/src/rtl/mlse_segment_front.sv",
    "build/mlse_top_eco1/src/rtl/mlse_argmin_lines.sv",
    "build/mlse_top_eco1/src/rtl/mlse_tree_node.sv",
    "build/mlse_top_eco1/src/rtl/mlse_slot_delay.sv",
    "build/mlse_top_eco1/src/rtl/mlse_node_decision.sv",
    "build/mlse_top_eco1/src/rtl/mlse_resolve.sv",
    "build/mlse_top_eco1/src/rtl/mlse_tile.sv",
    "build/mlse_top_eco1/src/rtl/mlse_input_slice.sv",
    "build/mlse_top_eco1/src/rtl/mlse_output_slice.sv",
    "build/mlse_top_eco1/src/rtl/mlse_config_decoder.sv",
    "build/mlse_top_eco1/src/rtl/mlse_state_metrics.sv",
    "build/mlse_top_eco1/src/rtl/mlse_boundary_states.sv",
    "build/mlse_top_eco1/src/rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "build/mlse_top_eco1/src/tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mlse_top_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=packets",
      "+test=idle",
      "+test=extremes",
      "+test=ties",
      "+test=boundary",
      "+test=random1",
      "+test=random2",
      "+test=mapping",
      "+test=mapping_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mlse_top_eco1/src/model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_top/config.mk",
    "sdc": [
      "constraints/mlse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
