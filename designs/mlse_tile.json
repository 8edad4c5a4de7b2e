{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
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
    "rtl/mlse_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/mlse_reset_sync.sv",
      "rtl/mlse_input_slice.sv",
      "rtl/mlse_output_slice.sv",
      "rtl/mlse_config_decoder.sv",
      "rtl/mlse_state_metrics.sv",
      "rtl/mlse_boundary_states.sv",
      "rtl/mlse_top.sv",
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
    ],
    "instance": "dut.g_tile[7].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
