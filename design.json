{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_stage_register.sv",
    "rtl/mlse_minplus.sv",
    "rtl/mlse_branch_metrics.sv",
    "rtl/mlse_position_decoder.sv",
    "rtl/mlse_target_bank.sv",
    "rtl/mlse_segment_front.sv",
    "rtl/mlse_argmin_lines.sv",
    "rtl/mlse_tree_node.sv",
    "rtl/mlse_slot_delay.sv",
    "rtl/mlse_node_decision.sv",
    "rtl/mlse_resolve.sv",
    "rtl/mlse_tile.sv",
    "rtl/mlse_input_slice.sv",
    "rtl/mlse_output_slice.sv",
    "rtl/mlse_config_decoder.sv",
    "rtl/mlse_state_metrics.sv",
    "rtl/mlse_boundary_states.sv",
    "rtl/mlse_top.sv"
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
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=random2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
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
