{
  "top": "pyr_engine_256x32",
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
    "rtl/engine/pyr_packer.sv",
    "tb/shape/pyr_engine_256x32.sv"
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
      "+test=cases"
    ],
    "defines": [
      "ENGINE_DESIGN=pyr_engine_256x32",
      "ENGINE_BANK_SHAPE=\"256x32\""
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pyr_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
