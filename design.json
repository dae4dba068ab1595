{
  "top": "hazelnut_ldb",
  "files": [
    "rtl/ldb_sync.sv",
    "rtl/ldb_reset_sync.sv",
    "rtl/ldb_clock_gate.sv",
    "rtl/ldb_bank_gate.sv",
    "rtl/ldb_clock_match.sv",
    "rtl/ldb_clock_switch.sv",
    "rtl/ldb_mode_ctrl.sv",
    "rtl/ldb_clock_hub.sv",
    "rtl/ldb_status.sv",
    "rtl/ldb_phase_picker.sv",
    "rtl/ldb_link_aligner.sv",
    "rtl/ldb_link_rx.sv",
    "rtl/ldb_deskew_fifo.sv",
    "rtl/ldb_pixel_merge.sv",
    "rtl/ldb_sram_2p512x32.sv",
    "rtl/ldb_line_buffer.sv",
    "rtl/ldb_cfg_rx.sv",
    "rtl/ldb_regfile.sv",
    "rtl/ldb_dsi_packetizer.sv",
    "rtl/hazelnut_ldb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_la",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_lb",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_tst",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_la_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hazelnut_ldb_tb",
    "files": [
      "model/ldb_model_pkg.sv",
      "tb/ldb_tb_stimulus_pkg.sv",
      "tb/ldb_tb_front_end_pkg.sv",
      "tb/ldb_tb_scoreboard_pkg.sv",
      "tb/hazelnut_ldb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload_a",
      "+test=stream_b",
      "+test=skew_lag",
      "+test=skew_lead",
      "+test=wander",
      "+test=lane_skew",
      "+test=config",
      "+test=resets",
      "+test=clock_stop",
      "+test=mode_switch",
      "+test=cut_frame",
      "+test=short_lines"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hazelnut_ldb_mode_a.sdc"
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
