{
  "top": "impost_igr",
  "files": [
    "rtl/igr_pkg.sv",
    "rtl/igr_sync.sv",
    "rtl/igr_reset_sync.sv",
    "rtl/igr_clock_mux.sv",
    "rtl/igr_gray_counter.sv",
    "rtl/igr_cfg_send.sv",
    "rtl/igr_cfg_recv.sv",
    "rtl/igr_clock_gate.sv",
    "rtl/igr_count_sync.sv",
    "rtl/igr_port_gray_counter.sv",
    "rtl/igr_lane_*.sv",
    "rtl/igr_lane.sv",
    "rtl/igr_regfile_32x138.sv",
    "rtl/igr_deskew.sv",
    "rtl/igr_reorder.sv",
    "rtl/igr_descramble.sv",
    "rtl/igr_decode.sv",
    "rtl/igr_align.sv",
    "rtl/igr_bank_64x512.sv",
    "rtl/igr_track.sv",
    "rtl/igr_realign.sv",
    "rtl/igr_writer.sv",
    "rtl/igr_desc_queue.sv",
    "rtl/igr_stream.sv",
    "rtl/igr_land.sv",
    "rtl/igr_ahb_regs.sv",
    "rtl/igr_core_cfg.sv",
    "rtl/igr_port_counters.sv",
    "rtl/igr_count_read.sv",
    "rtl/impost_igr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane4_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane5_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane6_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane7_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "impost_igr_tb",
    "files": [
      "tb/igr_tb_*.sv",
      "tb/impost_igr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_2x400",
      "+test=skew_4x200",
      "+test=skew_8x100",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_hclk",
      "+test=ready_low",
      "+test=errors",
      "+test=mode_change",
      "+test=odd_sizes",
      "+test=model_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/igr_model.py",
  "macros": [
    "igr_lane",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/impost_igr/config.mk",
    "sdc": [
      "constraints/impost_igr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
