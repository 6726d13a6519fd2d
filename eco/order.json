{
  "top": "osuna_pme",
  "files": [
    "build/order/rtl/pme_clock_gate.sv",
    "build/order/rtl/pme_sync.sv",
    "build/order/rtl/pme_reset_sync.sv",
    "build/order/rtl/pme_copy_ram.sv",
    "build/order/rtl/pme_queue_ram.sv",
    "build/order/rtl/pme_meta_ram.sv",
    "build/order/rtl/pme_bitmap_ram.sv",
    "build/order/rtl/pme_feedthrough.sv",
    "build/order/rtl/pme_snoop_match.sv",
    "build/order/rtl/pme_bitmap.sv",
    "build/order/rtl/pme_slots.sv",
    "build/order/rtl/pme_quiesce.sv",
    "build/order/rtl/pme_copy_pick.sv",
    "build/order/rtl/pme_copy.sv",
    "build/order/rtl/pme_queue.sv",
    "build/order/rtl/pme_regs.sv",
    "build/order/rtl/pme_lite_port.sv",
    "build/order/rtl/osuna_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lite_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osuna_pme_tb",
    "files": [
      "build/order/tb/pme_tb_common_pkg.sv",
      "build/order/tb/pme_memory_pkg.sv",
      "build/order/tb/pme_model_pkg.sv",
      "build/order/tb/pme_fabric_pkg.sv",
      "build/order/tb/pme_snoop_pkg.sv",
      "build/order/tb/pme_remap_pkg.sv",
      "build/order/tb/pme_lite_pkg.sv",
      "build/order/tb/pme_feedthrough_pkg.sv",
      "build/order/tb/pme_sequences.sv",
      "build/order/tb/osuna_pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_commit",
      "+test=late_commit +seed=2",
      "+test=interleave,errors,abort_dependent,abort_read_slots",
      "+test=interleave,errors,abort_dependent +seed=2",
      "+test=converge,short_final_rate,threshold_zero",
      "+test=resets,lite_reset,lite_unhandshaken",
      "+test=resets +seed=2",
      "+test=registers,settle_floor,floor_write,floor_steps",
      "+test=backpressure",
      "+test=long_latency",
      "+test=dependent,short_round_rate,short_round_fast,round_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/order/tb/pme_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Live Migration of FPGA Applications"
    ]
  }
}
