{
  "top": "hiu_top",
  "files": [
    "rtl/hiu_sync.sv",
    "rtl/hiu_reset_sync.sv",
    "rtl/hiu_clock_gate.sv",
    "rtl/hiu_sram_256x128.sv",
    "rtl/hiu_ring_node.sv",
    "rtl/hiu_bank_ingress.sv",
    "rtl/hiu_bank_map.sv",
    "rtl/hiu_bank_counter.sv",
    "rtl/hiu_bank_write.sv",
    "rtl/hiu_bank_read.sv",
    "rtl/hiu_bank_registers.sv",
    "rtl/hiu_bank.sv",
    "rtl/hiu_link_input.sv",
    "rtl/hiu_crossbar_allocator.sv",
    "rtl/hiu_crossbar.sv",
    "rtl/hiu_count_unit.sv",
    "rtl/hiu_release_unit.sv",
    "rtl/hiu_top_registers.sv",
    "rtl/hiu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hiu_tb",
    "files": [
      "tb/hiu_tb_pkg.sv",
      "tb/hiu_ref_model.sv",
      "tb/hiu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=step_start",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=collisions",
      "+test=sources",
      "+test=registers",
      "+test=regions"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hiu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "hiu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hiu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
