{
  "top": "lichinga_sjm",
  "files": [
    "rtl/sjm_sync.sv",
    "rtl/sjm_reset_sync.sv",
    "rtl/sjm_clock_gate.sv",
    "rtl/sjm_sram_256x32.sv",
    "rtl/sjm_ingress.sv",
    "rtl/sjm_fit_lane.sv",
    "rtl/sjm_capture.sv",
    "rtl/sjm_cordic.sv",
    "rtl/sjm_phase.sv",
    "rtl/sjm_mac_lane.sv",
    "rtl/sjm_spectrum.sv",
    "rtl/sjm_async_fifo.sv",
    "rtl/sjm_cfg_bridge.sv",
    "rtl/sjm_control.sv",
    "rtl/sjm_self_test.sv",
    "rtl/lichinga_sjm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sjm_tb",
    "files": [
      "model/sjm_model_pkg.sv",
      "tb/sjm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hold",
      "+test=registers +then=decode",
      "+test=packets +then=capture_order",
      "+test=core_reset",
      "+test=cfg_reset +then=self_test",
      "+test=skew +then=fit_ties",
      "+test=extremes +then=self_test_meet",
      "+test=band",
      "+test=mask",
      "+test=mask_reset +then=busy_edges",
      "+test=masked_over"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sjm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lichinga_sjm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dropped_residuals",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
