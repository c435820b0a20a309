{
  "top": "dsirx_chip",
  "files": [
    "build/eco/src/rtl/dsirx_pkg.sv",
    "build/eco/src/rtl/sync_ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/pulse_sync.sv",
    "build/eco/src/rtl/cdc_handshake.sv",
    "build/eco/src/rtl/clk_mux.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/clk_buf.sv",
    "build/eco/src/rtl/test_mux.sv",
    "build/eco/src/rtl/sram_1024x64.sv",
    "build/eco/src/rtl/clk_rst.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/lane_merge.sv",
    "build/eco/src/rtl/pkt_ecc.sv",
    "build/eco/src/rtl/pkt_crc.sv",
    "build/eco/src/rtl/pkt_parse.sv",
    "build/eco/src/rtl/pixel_unpack.sv",
    "build/eco/src/rtl/mem_cmd.sv",
    "build/eco/src/rtl/packet_layer.sv",
    "build/eco/src/rtl/ls_bank.sv",
    "build/eco/src/rtl/ls_xbar.sv",
    "build/eco/src/rtl/line_store.sv",
    "build/eco/src/rtl/so_reader.sv",
    "build/eco/src/rtl/so_fifo.sv",
    "build/eco/src/rtl/so_timing.sv",
    "build/eco/src/rtl/so_output.sv",
    "build/eco/src/rtl/scan_out.sv",
    "build/eco/src/rtl/esc_rx.sv",
    "build/eco/src/rtl/esc_pkt.sv",
    "build/eco/src/rtl/esc_tx.sv",
    "build/eco/src/rtl/esc_bta.sv",
    "build/eco/src/rtl/esc_regs.sv",
    "build/eco/src/rtl/reg_hs_image.sv",
    "build/eco/src/rtl/escape.sv",
    "build/eco/src/rtl/dsirx_core.sv",
    "build/eco/src/rtl/dsirx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 14.44,
      "target_ns": 14.44
    },
    {
      "port": "esc_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dsirx_tb",
    "files": [
      "build/eco/src/tb/dphy_lane_pkg.sv",
      "build/eco/src/tb/dsirx_model_pkg.sv",
      "build/eco/src/tb/dsi_host_pkg.sv",
      "build/eco/src/tb/dsirx_bench_pkg.sv",
      "views/dphy_fe_model.sv",
      "build/eco/src/tb/panel_monitor.sv",
      "build/eco/src/tb/dsirx_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=calibration",
      "+test=link",
      "+test=frame",
      "+test=command",
      "+test=lpdt",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +seed=1 +next_seed=7",
      "+test=mode_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/dsirx_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "dphy_fe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/dsirx_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
