{
  "top": "yildun_btt",
  "files": [
    "rtl/btt_clock_gate.sv",
    "rtl/btt_sync.sv",
    "rtl/btt_reset_sync.sv",
    "rtl/btt_sram_2p.sv",
    "rtl/btt_sram_1p.sv",
    "rtl/btt_ring.sv",
    "rtl/btt_align.sv",
    "rtl/btt_window.sv",
    "rtl/btt_select.sv",
    "rtl/btt_lane.sv",
    "rtl/btt_match.sv",
    "rtl/btt_stall.sv",
    "rtl/btt_stall_copy.sv",
    "rtl/btt_cfg.sv",
    "rtl/yildun_btt.sv"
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
      "tb/yildun_btt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure",
      "+test=combinations",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=table_load",
      "+test=flush",
      "+test=noise",
      "+test=wrap",
      "+test=registers",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btt_model.py",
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
