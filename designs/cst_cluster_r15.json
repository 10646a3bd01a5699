{
  "top": "cst_cluster",
  "files": [
    "build/r15/src/rtl/cst_pkg.sv",
    "build/r15/src/rtl/cst_clock_gate.sv",
    "build/r15/src/rtl/cst_mac_lane.sv",
    "build/r15/src/rtl/cst_solver_multiplier.sv",
    "build/r15/src/rtl/cst_pivot_recip.sv",
    "build/r15/src/rtl/cst_solver.sv",
    "build/r15/src/rtl/cst_coef_store.sv",
    "build/r15/src/rtl/cst_state_regs.sv",
    "build/r15/src/rtl/cst_sequencer.sv",
    "build/r15/src/rtl/cst_tile_ports.sv",
    "build/r15/src/rtl/cst_tile.sv",
    "build/r15/src/rtl/cst_cluster_pkg.sv",
    "build/r15/src/rtl/cst_sync.sv",
    "build/r15/src/rtl/cst_reset_sync.sv",
    "build/r15/src/rtl/cst_reset_stage.sv",
    "build/r15/src/rtl/cst_apb_cdc.sv",
    "build/r15/src/rtl/cst_apb_slave.sv",
    "build/r15/src/rtl/cst_cfg_ctrl.sv",
    "build/r15/src/rtl/cst_core_regs.sv",
    "build/r15/src/rtl/cst_sample_buffer.sv",
    "build/r15/src/rtl/cst_frame_launch.sv",
    "build/r15/src/rtl/cst_step_timer.sv",
    "build/r15/src/rtl/cst_line_join.sv",
    "build/r15/src/rtl/cst_result_packer.sv",
    "build/r15/src/rtl/cst_cluster.sv"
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
      "build/r15/src/tb/cst_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r15/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload,faults,clear_hold +reset_case=clear_hold +case_dir=build/r15/src/tests/cases",
      "+test=core_reset +pclk_ns=2.3 +case_dir=build/r15/src/tests/cases",
      "+test=stop_config +pclk_ns=3.1 +case=reload +case_dir=build/r15/src/tests/cases",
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
  "model": "build/r15/src/model/cst_model.py",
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
