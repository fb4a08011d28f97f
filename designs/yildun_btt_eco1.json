{
  "top": "yildun_btt",
  "files": [
    "build/eco1/src/rtl/btt_clock_gate.sv",
    "build/eco1/src/rtl/btt_sync.sv",
    "build/eco1/src/rtl/btt_reset_sync.sv",
    "build/eco1/src/rtl/btt_sram_2p.sv",
    "build/eco1/src/rtl/btt_sram_1p.sv",
    "build/eco1/src/rtl/btt_ring.sv",
    "build/eco1/src/rtl/btt_window.sv",
    "build/eco1/src/rtl/btt_select.sv",
    "build/eco1/src/rtl/btt_lane.sv",
    "build/eco1/src/rtl/btt_match.sv",
    "build/eco1/src/rtl/btt_stall.sv",
    "build/eco1/src/rtl/btt_stall_copy.sv",
    "build/eco1/src/rtl/btt_cfg.sv",
    "build/eco1/src/rtl/yildun_btt.sv"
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
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "yildun_btt_tb",
    "files": [
      "build/eco1/src/tb/yildun_btt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=idle +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=combinations +cases=build/eco1/src/tests/cases",
      "+test=reset_core +cases=build/eco1/src/tests/cases",
      "+test=reset_cfg +cases=build/eco1/src/tests/cases",
      "+test=table_load +cases=build/eco1/src/tests/cases",
      "+test=flush +cases=build/eco1/src/tests/cases",
      "+test=noise +cases=build/eco1/src/tests/cases",
      "+test=wrap +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases",
      "+test=stress +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/btt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/yildun_btt_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
