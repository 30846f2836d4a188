{
  "top": "pyr_engine",
  "files": [
    "build/lp/src/rtl/common/pyr_check_enable.sv",
    "build/lp/src/rtl/common/pyr_clock_gate.sv",
    "build/lp/src/rtl/common/pyr_reset_sync.sv",
    "build/lp/src/rtl/common/pyr_sync.sv",
    "build/lp/src/rtl/engine/pyr_bank.sv",
    "build/lp/src/rtl/engine/pyr_bank_memory.sv",
    "build/lp/src/rtl/engine/pyr_decimate.sv",
    "build/lp/src/rtl/engine/pyr_engine.sv",
    "build/lp/src/rtl/engine/pyr_expand.sv",
    "build/lp/src/rtl/engine/pyr_level_control.sv",
    "build/lp/src/rtl/engine/pyr_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pyr_engine_tb",
    "files": [
      "build/lp/src/tb/engine_load_checker.sv",
      "build/lp/src/tb/engine_output_checker.sv",
      "build/lp/src/tb/engine_record_checker.sv",
      "build/lp/src/tb/pyr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=stall +seed=3",
      "+test=stall +seed=4",
      "+test=reset",
      "+test=ignore"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pyr_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pyr_engine_lp/floorplan.toml",
    "sdc": [
      "constraints/pyr_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
