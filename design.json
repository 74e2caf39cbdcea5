{
  "top": "etu",
  "files": [
    "rtl/etu_pkg.sv",
    "rtl/etu_sram_256x128.sv",
    "rtl/etu_sram_256x34.sv",
    "rtl/etu_sram_256x32.sv",
    "rtl/etu_clock_gate.sv",
    "rtl/etu_sync.sv",
    "rtl/etu_reset_sync.sv",
    "rtl/etu_tagger.sv",
    "rtl/etu_retention.sv",
    "rtl/etu_link_tx.sv",
    "rtl/etu_link_rx.sv",
    "rtl/etu_reorder.sv",
    "rtl/etu_merge.sv",
    "rtl/etu_barrier.sv",
    "rtl/etu_regs.sv",
    "rtl/etu_cdc.sv",
    "rtl/etu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tclk_rst_n",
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
    "top": "etu_tb",
    "files": [
      "tb/etu_link_pkg.sv",
      "tb/etu_peer_pkg.sv",
      "tb/etu_fabric_pkg.sv",
      "tb/etu_ref_pkg.sv",
      "tb/etu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=reset_tclk",
      "+test=reset_pclk",
      "+test=reset_cross",
      "+test=limits",
      "+test=config",
      "+test=random +seed=2",
      "+test=error_storm +seed=3",
      "+test=bad_peer",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/etu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/etu_func.sdc"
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