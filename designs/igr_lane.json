{
  "top": "igr_lane",
  "files": [
    "rtl/igr_pkg.sv",
    "rtl/igr_sync.sv",
    "rtl/igr_reset_sync.sv",
    "rtl/igr_clock_mux.sv",
    "rtl/igr_gray_counter.sv",
    "rtl/igr_cfg_send.sv",
    "rtl/igr_cfg_recv.sv",
    "rtl/igr_lane_*.sv",
    "rtl/igr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "scan_clk",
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "igr_lane_tb",
    "files": [
      "tb/igr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=lock",
      "+test=errors",
      "+test=resets",
      "+test=config",
      "+test=window",
      "+test=overflow",
      "+test=gate",
      "+test=shift",
      "+test=cut",
      "+test=outage"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/igr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/igr_lane/config.mk",
    "sdc": [
      "constraints/igr_lane.func.sdc"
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
