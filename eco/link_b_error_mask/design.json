{
  "top": "hazelnut_ldb",
  "files": [
    "build/eco/link_b_error_mask/src/rtl/ldb_sync.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_reset_sync.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_clock_gate.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_clock_match.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_clock_switch.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_mode_ctrl.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_clock_hub.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_status.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_phase_picker.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_link_aligner.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_link_rx.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_deskew_fifo.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_pixel_merge.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_sram_2p512x32.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_line_buffer.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_cfg_rx.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_regfile.sv",
    "build/eco/link_b_error_mask/src/rtl/ldb_dsi_packetizer.sv",
    "build/eco/link_b_error_mask/src/rtl/hazelnut_ldb.sv"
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
      "build/eco/link_b_error_mask/src/model/ldb_model_pkg.sv",
      "build/eco/link_b_error_mask/src/tb/ldb_tb_stimulus_pkg.sv",
      "build/eco/link_b_error_mask/src/tb/ldb_tb_front_end_pkg.sv",
      "build/eco/link_b_error_mask/src/tb/ldb_tb_scoreboard_pkg.sv",
      "build/eco/link_b_error_mask/src/tb/hazelnut_ldb_tb.sv"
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
  "model": "build/eco/link_b_error_mask/src/model/ldb_model_pkg.sv",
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
