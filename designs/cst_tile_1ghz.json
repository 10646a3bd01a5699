{
  "top": "cst_tile",
  "files": [
    "build/grade_1ghz/src/rtl/cst_pkg.sv",
    "build/grade_1ghz/src/rtl/cst_clock_gate.sv",
    "build/grade_1ghz/src/rtl/cst_mac_lane.sv",
    "build/grade_1ghz/src/rtl/cst_solver_multiplier.sv",
    "build/grade_1ghz/src/rtl/cst_pivot_recip.sv",
    "build/grade_1ghz/src/rtl/cst_solver.sv",
    "build/grade_1ghz/src/rtl/cst_coef_store.sv",
    "build/grade_1ghz/src/rtl/cst_state_regs.sv",
    "build/grade_1ghz/src/rtl/cst_sequencer.sv",
    "build/grade_1ghz/src/rtl/cst_tile_ports.sv",
    "build/grade_1ghz/src/rtl/cst_tile.sv"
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
  "bench": {
    "top": "cst_tile_tb",
    "files": [
      "build/grade_1ghz/src/tb/cst_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_1ghz/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=case +case=switches,parallel +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=case +case=pivots,reciprocal +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=case +case=saturation,faults,fault_flags +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=case +case=floating,overrun,reload +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=case +case=clear_hold +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=case +case=shifts +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=reset +case=workload,faults +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=frames +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=config +case=clear_hold +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=frames +case=overrun,faults,reload +case_dir=build/grade_1ghz/src/tests/cases",
      "+test=frames +case=shifts,reciprocal +case_dir=build/grade_1ghz/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1ghz/src/model/cst_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/cst_tile_1ghz.sdc"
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
