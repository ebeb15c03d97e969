{
  "top": "kriens_attn",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/head_tile.sv",
    "rtl/tile/kv_store.sv",
    "rtl/tile/live_walker.sv",
    "rtl/tile/q_fetch.sv",
    "rtl/tile/recip_divider.sv",
    "rtl/tile/score_buffer.sv",
    "rtl/tile/score_unit.sv",
    "rtl/tile/softmax_unit.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/value_unit.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/cfg_sync.sv",
    "rtl/top/kriens_attn.sv",
    "rtl/top/layer_ctrl.sv",
    "rtl/top/live_search.sv",
    "rtl/top/npu_egress.sv",
    "rtl/top/npu_ingress.sv",
    "rtl/top/q_bank.sv",
    "rtl/top/q_crossbar.sv",
    "rtl/top/rank_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "kriens_attn_tb",
    "files": [
      "tb/attn_model_pkg.sv",
      "tb/kriens_attn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=center",
      "+test=qgaps",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=status_reset",
      "+test=commit",
      "+test=backpressure",
      "+test=rank_barrier",
      "+test=apb",
      "+test=apb_reset_copy"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/attn_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "head_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kriens_attn/config.mk",
    "sdc": [
      "constraints/kriens_attn.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
