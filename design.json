{
  "top": "otx_top",
  "files": [
    "rtl/otx_pkg.sv",
    "rtl/otx_ahb_slave.sv",
    "rtl/otx_assemble.sv",
    "rtl/otx_chain_stage.sv",
    "rtl/otx_clamp.sv",
    "rtl/otx_clock_gate.sv",
    "rtl/otx_control.sv",
    "rtl/otx_control_core.sv",
    "rtl/otx_decimal_convert.sv",
    "rtl/otx_dispatch.sv",
    "rtl/otx_fifo.sv",
    "rtl/otx_fifo_gated.sv",
    "rtl/otx_flatten.sv",
    "rtl/otx_front_extract.sv",
    "rtl/otx_ingress_store.sv",
    "rtl/otx_lane.sv",
    "rtl/otx_lane_bist.sv",
    "rtl/otx_lane_egress.sv",
    "rtl/otx_lane_front.sv",
    "rtl/otx_merge.sv",
    "rtl/otx_merge_egress.sv",
    "rtl/otx_power_fsm.sv",
    "rtl/otx_render.sv",
    "rtl/otx_render_format.sv",
    "rtl/otx_render_place.sv",
    "rtl/otx_reset_sync.sv",
    "rtl/otx_sram_256x128.sv",
    "rtl/otx_sram_64x256.sv",
    "rtl/otx_sync2.sv",
    "rtl/otx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "otx_tb",
    "files": [
      "tb/otx_tb_ahb.sv",
      "tb/otx_tb_power.sv",
      "tb/otx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=malformed",
      "+test=offsets",
      "+test=backpressure",
      "+test=resets",
      "+test=power",
      "+test=fault",
      "+test=bist",
      "+test=registers",
      "+test=xcheck"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/otx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_order",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}