{
  "top": "dsirx_chip",
  "files": [
    "rtl/dsirx_pkg.sv",
    "rtl/sync_ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pulse_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_buf.sv",
    "rtl/test_mux.sv",
    "rtl/sram_1024x64.sv",
    "rtl/clk_rst.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_merge.sv",
    "rtl/pkt_ecc.sv",
    "rtl/pkt_crc.sv",
    "rtl/pkt_parse.sv",
    "rtl/pixel_unpack.sv",
    "rtl/mem_cmd.sv",
    "rtl/packet_layer.sv",
    "rtl/ls_bank.sv",
    "rtl/ls_xbar.sv",
    "rtl/line_store.sv",
    "rtl/so_reader.sv",
    "rtl/so_fifo.sv",
    "rtl/so_timing.sv",
    "rtl/so_output.sv",
    "rtl/scan_out.sv",
    "rtl/esc_rx.sv",
    "rtl/esc_pkt.sv",
    "rtl/esc_tx.sv",
    "rtl/esc_bta.sv",
    "rtl/esc_regs.sv",
    "rtl/reg_hs_image.sv",
    "rtl/escape.sv",
    "rtl/dsirx_core.sv",
    "rtl/dsirx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.987,
      "target_ns": 12.987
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
      "tb/dphy_lane_pkg.sv",
      "tb/dsirx_model_pkg.sv",
      "tb/dsi_host_pkg.sv",
      "tb/dsirx_bench_pkg.sv",
      "views/dphy_fe_model.sv",
      "tb/panel_monitor.sv",
      "tb/dsirx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +byte_period_ns=8.0",
      "+test=latency +byte_period_ns=8.0",
      "+test=calibration +byte_period_ns=8.0",
      "+test=link +byte_period_ns=8.0",
      "+test=frame +byte_period_ns=8.0",
      "+test=command +byte_period_ns=8.0",
      "+test=lpdt +byte_period_ns=8.0",
      "+test=registers +byte_period_ns=8.0",
      "+test=resets +byte_period_ns=8.0",
      "+test=reset_sweep +byte_period_ns=8.0",
      "+test=reset_random +seed=1 +next_seed=7 +byte_period_ns=8.0",
      "+test=mode_change +byte_period_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsirx_model_pkg.sv",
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
