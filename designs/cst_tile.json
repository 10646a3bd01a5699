{
  "top": "cst_tile",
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
    "rtl/cst_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cst_tile_tb",
    "files": [
      "tb/cst_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=case +case=switches,parallel",
      "+test=case +case=pivots,reciprocal",
      "+test=case +case=saturation",
      "+test=case +case=floating,overrun",
      "+test=case +case=clear_hold",
      "+test=case +case=shifts",
      "+test=reset",
      "+test=frames",
      "+test=config +case=clear_hold",
      "+test=frames +case=overrun",
      "+test=frames +case=shifts,reciprocal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cst_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/cst_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
