{
  "top": "cst_tile",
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
    "build/r15/src/rtl/cst_tile.sv"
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
      "build/r15/src/tb/cst_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r15/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +case_dir=build/r15/src/tests/cases",
      "+test=case +case=switches,parallel +case_dir=build/r15/src/tests/cases",
      "+test=case +case=pivots,reciprocal +case_dir=build/r15/src/tests/cases",
      "+test=case +case=saturation,faults,fault_flags +case_dir=build/r15/src/tests/cases",
      "+test=case +case=floating,overrun,reload +case_dir=build/r15/src/tests/cases",
      "+test=clear_and_hold +case=clear_and_hold +case_dir=build/r15/src/tests/cases",
      "+test=case +case=shifts,clear_hold +case_dir=build/r15/src/tests/cases",
      "+test=reset +case=workload,faults +case_dir=build/r15/src/tests/cases",
      "+test=frames +case_dir=build/r15/src/tests/cases",
      "+test=config +case=clear_hold +case_dir=build/r15/src/tests/cases",
      "+test=frames +case=overrun,faults,reload +case_dir=build/r15/src/tests/cases",
      "+test=frames +case=shifts,reciprocal,clear_and_hold +case_dir=build/r15/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r15/src/model/cst_model.py",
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
