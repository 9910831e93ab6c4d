{
  "top": "seabed_hz",
  "files": [
    "rtl/hz_sync2.v",
    "rtl/hz_icg.v",
    "rtl/hz_sram_sum.v",
    "rtl/hz_sram_data.v",
    "rtl/hz_in.v",
    "rtl/hz_sum.v",
    "rtl/hz_mq.v",
    "rtl/hz_xbuf.v",
    "rtl/hz_refit_prefix_adder.v",
    "rtl/hz_refit_point.v",
    "rtl/hz_refit_fit.v",
    "rtl/hz_refit_ahead.v",
    "rtl/hz_refit_lanes.v",
    "rtl/hz_refit_check.v",
    "rtl/hz_refit_range.v",
    "rtl/hz_refit.v",
    "rtl/hz_merge_point.v",
    "rtl/hz_merge_difference.v",
    "rtl/hz_merge_corner.v",
    "rtl/hz_merge_tightening.v",
    "rtl/hz_merge_adder.v",
    "rtl/hz_merge_address.v",
    "rtl/hz_merge_xbuf_head.v",
    "rtl/hz_merge_header.v",
    "rtl/hz_merge_bank_port.v",
    "rtl/hz_merge.v",
    "rtl/hz_rebuild.v",
    "rtl/hz_l2.v",
    "rtl/hz_apb.v",
    "rtl/hz_out.v",
    "rtl/seabed_hz.v"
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
      "tb/hz_model.sv",
      "tb/seabed_hz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hit,refit_settle",
      "+test=change",
      "+test=refit",
      "+test=rebuild",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=commands,hz_disable,hz_disable_order",
      "+test=reset,hz_disable_reset,reset_ready",
      "+test=bounds",
      "+test=workload",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/hz_model.sv",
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
