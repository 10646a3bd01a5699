{
  "top": "cst_cluster",
  "files": [
    "rtl/cst_pkg.sv",
    "rtl/cst_clock_gate.sv",
    "rtl/cst_mac_lane.sv",
    "rtl/cst_solver_multiplier.sv",
    "rtl/cst_pivot_recip.sv",
    "rtl/cst_solver.sv",
    "rtl/cst_coef_store.sv",
    "rtl/cst_state_regs.sv",
    "rtl/cst_sequencer.sv",
    "rtl/cst_tile_ports.sv",
    "rtl/cst_tile.sv",
    "rtl/cst_cluster_pkg.sv",
    "rtl/cst_sync.sv",
    "rtl/cst_reset_sync.sv",
    "rtl/cst_apb_cdc.sv",
    "rtl/cst_apb_slave.sv",
    "rtl/cst_cfg_ctrl.sv",
    "rtl/cst_core_regs.sv",
    "rtl/cst_sample_buffer.sv",
    "rtl/cst_frame_launch.sv",
    "rtl/cst_step_timer.sv",
    "rtl/cst_line_join.sv",
    "rtl/cst_result_packer.sv",
    "rtl/cst_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cst_cluster_tb",
    "files": [
      "tb/cst_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset +pclk_ns=2.3",
      "+test=stop_config +pclk_ns=3.1",
      "+test=reset_reads",
      "+test=apb_reset +pclk_ns=2.7",
      "+test=start_recheck +pclk_ns=1.9",
      "+test=dac_cut +pclk_ns=2.3",
      "+test=sources +pclk_ns=2.1",
      "+test=readback +pclk_ns=1.7",
      "+test=errors +pclk_ns=2.3",
      "+test=stress +pclk_ns=1.3 +seed=1",
      "+test=stress +pclk_ns=4.7 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cst_model.py",
  "macros": [
    "cst_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cst_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
