{
  "top": "pyr_engine",
  "files": [
    "rtl/common/pyr_check_enable.sv",
    "rtl/common/pyr_clock_gate.sv",
    "rtl/common/pyr_reset_sync.sv",
    "rtl/common/pyr_sync.sv",
    "rtl/engine/pyr_bank.sv",
    "rtl/engine/pyr_bank_memory.sv",
    "rtl/engine/pyr_decimate.sv",
    "rtl/engine/pyr_engine.sv",
    "rtl/engine/pyr_expand.sv",
    "rtl/engine/pyr_level_control.sv",
    "rtl/engine/pyr_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8696,
      "target_ns": 0.8696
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
      "tb/engine_load_checker.sv",
      "tb/engine_output_checker.sv",
      "tb/engine_record_checker.sv",
      "tb/pyr_engine_tb.sv"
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
    "config": "flow/pyr_engine_1150/floorplan.toml",
    "sdc": [
      "constraints/pyr_engine_1150/func.sdc"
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
