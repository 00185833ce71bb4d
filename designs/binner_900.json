{
  "top": "binner",
  "files": [
    "rtl/bin_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_bank.sv",
    "rtl/lib/sram_table.sv",
    "rtl/part/bin_engine.sv",
    "rtl/part/compare_exchange.sv",
    "rtl/part/drain_control.sv",
    "rtl/part/intake_queue.sv",
    "rtl/part/list_banks.sv",
    "rtl/part/list_sorter.sv",
    "rtl/part/list_writer.sv",
    "rtl/part/output_buffer.sv",
    "rtl/part/spill_queue.sv",
    "rtl/part/tile_expander.sv",
    "rtl/part/transmittance_table.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/binner.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/broadcast_spine.sv",
    "rtl/top/core_access.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/depth_quantizer.sv",
    "rtl/top/event_counters.sv",
    "rtl/top/input_skid.sv",
    "rtl/top/return_ingress.sv",
    "rtl/top/setting_register.sv",
    "rtl/top/settings_copy.sv",
    "rtl/top/spill_merge.sv",
    "rtl/top/sync_fifo.sv",
    "rtl/top/window_clip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "clk_axi",
      "period_ns": 2.2222,
      "target_ns": 2.2222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "binner_tb",
    "files": [
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_entry",
      "+test=late_returns",
      "+test=dropped_last",
      "+test=spills",
      "+test=config_loads",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/binner_model.py",
  "macros": [
    "bin_engine",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/binner/binner.mk",
    "sdc": [
      "constraints/binner.func.sdc",
      "constraints/binner.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
