{
  "top": "pyr_top",
  "files": [
    "build/dual_wr/src/rtl/common/pyr_check_enable.sv",
    "build/dual_wr/src/rtl/common/pyr_clock_gate.sv",
    "build/dual_wr/src/rtl/common/pyr_reset_sync.sv",
    "build/dual_wr/src/rtl/common/pyr_sync.sv",
    "build/dual_wr/src/rtl/engine/pyr_bank.sv",
    "build/dual_wr/src/rtl/engine/pyr_bank_memory.sv",
    "build/dual_wr/src/rtl/engine/pyr_decimate.sv",
    "build/dual_wr/src/rtl/engine/pyr_engine.sv",
    "build/dual_wr/src/rtl/engine/pyr_expand.sv",
    "build/dual_wr/src/rtl/engine/pyr_level_control.sv",
    "build/dual_wr/src/rtl/engine/pyr_packer.sv",
    "build/dual_wr/src/rtl/top/pyr_apb_bridge.sv",
    "build/dual_wr/src/rtl/top/pyr_arbiter.sv",
    "build/dual_wr/src/rtl/top/pyr_axi_read.sv",
    "build/dual_wr/src/rtl/top/pyr_axi_write.sv",
    "build/dual_wr/src/rtl/top/pyr_gated_register.sv",
    "build/dual_wr/src/rtl/top/pyr_line_assembler.sv",
    "build/dual_wr/src/rtl/top/pyr_prefetch.sv",
    "build/dual_wr/src/rtl/top/pyr_prefetch_ram.sv",
    "build/dual_wr/src/rtl/top/pyr_register_slice.sv",
    "build/dual_wr/src/rtl/top/pyr_registers.sv",
    "build/dual_wr/src/rtl/top/pyr_reset_delay.sv",
    "build/dual_wr/src/rtl/top/pyr_spine.sv",
    "build/dual_wr/src/rtl/top/pyr_staging.sv",
    "build/dual_wr/src/rtl/top/pyr_staging_ram.sv",
    "build/dual_wr/src/rtl/top/pyr_tile_sequencer.sv",
    "build/dual_wr/src/rtl/top/pyr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pyr_top_tb",
    "files": [
      "build/dual_wr/src/tb/top_apb_driver.sv",
      "build/dual_wr/src/tb/top_axi_memory.sv",
      "build/dual_wr/src/tb/pyr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/dual/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=edges +seed=2",
      "+test=errors",
      "+test=errors +seed=3",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=registers",
      "+test=full",
      "+test=error_irq"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pyr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "pyr_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pyr_top_dual/floorplan.toml",
    "sdc": [
      "constraints/pyr_top/func.sdc"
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
