{
  "top": "ogee_dfa6",
  "files": [
    "rtl/ogee_sync.v",
    "rtl/ogee_reset_sync.v",
    "rtl/ogee_reset_sync_async.v",
    "rtl/ogee_clock_gate.v",
    "rtl/ogee_rr_arbiter.v",
    "rtl/ogee_class_map.v",
    "rtl/ogee_stream_buffer.v",
    "rtl/ogee_match_queue.v",
    "rtl/ogee_bank.v",
    "rtl/ogee_xbar.v",
    "rtl/ogee_ingress.v",
    "rtl/ogee_lane.v",
    "rtl/ogee_merge.v",
    "rtl/ogee_report_fifo.v",
    "rtl/ogee_dfa.v",
    "rtl/ogee_dfa6.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogee_dfa_tb",
    "files": [
      "tb/ogee_dfa_model.sv",
      "tb/ogee_dfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=peak",
      "+test=config",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=fairness",
      "+test=first_class",
      "+test=interleave",
      "+test=reset_write",
      "+test=halt_backpressure",
      "+test=drop_order"
    ],
    "defines": [
      "OGEE_DFA6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ogee_dfa_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_random_bytes_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
