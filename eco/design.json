{
  "top": "seabed_hz",
  "files": [
    "build/eco/src/rtl/hz_sync2.v",
    "build/eco/src/rtl/hz_icg.v",
    "build/eco/src/rtl/hz_sram_sum.v",
    "build/eco/src/rtl/hz_sram_data.v",
    "build/eco/src/rtl/hz_in.v",
    "build/eco/src/rtl/hz_sum.v",
    "build/eco/src/rtl/hz_mq.v",
    "build/eco/src/rtl/hz_xbuf.v",
    "build/eco/src/rtl/hz_refit_prefix_adder.v",
    "build/eco/src/rtl/hz_refit_point.v",
    "build/eco/src/rtl/hz_refit_fit.v",
    "build/eco/src/rtl/hz_refit_ahead.v",
    "build/eco/src/rtl/hz_refit_lanes.v",
    "build/eco/src/rtl/hz_refit_check.v",
    "build/eco/src/rtl/hz_refit_range.v",
    "build/eco/src/rtl/hz_refit.v",
    "build/eco/src/rtl/hz_merge_point.v",
    "build/eco/src/rtl/hz_merge_difference.v",
    "build/eco/src/rtl/hz_merge_corner.v",
    "build/eco/src/rtl/hz_merge_tightening.v",
    "build/eco/src/rtl/hz_merge_adder.v",
    "build/eco/src/rtl/hz_merge_address.v",
    "build/eco/src/rtl/hz_merge_xbuf_head.v",
    "build/eco/src/rtl/hz_merge_header.v",
    "build/eco/src/rtl/hz_merge_bank_port.v",
    "build/eco/src/rtl/hz_merge.v",
    "build/eco/src/rtl/hz_rebuild.v",
    "build/eco/src/rtl/hz_l2.v",
    "build/eco/src/rtl/hz_apb.v",
    "build/eco/src/rtl/hz_out.v",
    "build/eco/src/rtl/seabed_hz.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "seabed_hz_tb",
    "files": [
      "build/eco/src/tb/hz_model.sv",
      "build/eco/src/tb/seabed_hz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hit",
      "+test=change",
      "+test=refit",
      "+test=rebuild",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=commands,hz_disable,hz_disable_order",
      "+test=reset,hz_disable_reset",
      "+test=bounds",
      "+test=workload",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/hz_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/seabed_hz.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
