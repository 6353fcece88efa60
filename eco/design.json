{
  "top": "hix",
  "files": [
    "build/eco1/src/rtl/hix_pkg.sv",
    "build/eco1/src/rtl/hix_sync.sv",
    "build/eco1/src/rtl/hix_reset_sync.sv",
    "build/eco1/src/rtl/hix_clock_gate.sv",
    "build/eco1/src/rtl/hix_sram_data.sv",
    "build/eco1/src/rtl/hix_sram_tag.sv",
    "build/eco1/src/rtl/hix_sram_queue.sv",
    "build/eco1/src/rtl/hix_axi_slice.sv",
    "build/eco1/src/rtl/hix_axi.sv",
    "build/eco1/src/rtl/hix_regs.sv",
    "build/eco1/src/rtl/hix_req.sv",
    "build/eco1/src/rtl/hix_cache.sv",
    "build/eco1/src/rtl/hix_tracker.sv",
    "build/eco1/src/rtl/hix_mover.sv",
    "build/eco1/src/rtl/hix_response.sv",
    "build/eco1/src/rtl/hix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hix_tb",
    "files": [
      "build/eco1/src/tb/hix_model.sv",
      "build/eco1/src/tb/axi_memory.sv",
      "build/eco1/src/tb/apb_master.sv",
      "build/eco1/src/tb/hix_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=cache",
      "+test=resize",
      "+test=resize_hot",
      "+test=registers",
      "+test=errors",
      "+test=resets_core",
      "+test=resets_apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco1/src/doc/interface.rst",
  "model": "build/eco1/src/tb/hix_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
