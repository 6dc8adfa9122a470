{
  "top": "brc_chip",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_qm_pkg.sv",
    "rtl/brc_arith_decoder.sv",
    "rtl/brc_arith_encoder.sv",
    "rtl/brc_async_fifo.sv",
    "rtl/brc_band_buffer.sv",
    "rtl/brc_base_encoder.sv",
    "rtl/brc_chip.sv",
    "rtl/brc_clock_buffer.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_clock_mux.sv",
    "rtl/brc_core.sv",
    "rtl/brc_decoder.sv",
    "rtl/brc_diff_encoder.sv",
    "rtl/brc_marker_parser.sv",
    "rtl/brc_mbist_collar.sv",
    "rtl/brc_mbist_ctrl.sv",
    "rtl/brc_out_merge.sv",
    "rtl/brc_regfile.sv",
    "rtl/brc_reset_ctrl.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_revision.sv",
    "rtl/brc_ring_port.sv",
    "rtl/brc_rr_filter.sv",
    "rtl/brc_rx_port.sv",
    "rtl/brc_sram_1p_1024x64.sv",
    "rtl/brc_sram_1p_512x32.sv",
    "rtl/brc_sram_2p_1024x32.sv",
    "rtl/brc_sram_2p_512x16.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_transposer.sv",
    "rtl/brc_tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.43,
      "target_ns": 9.43
    },
    {
      "port": "in_clk",
      "period_ns": 18.86,
      "target_ns": 18.86
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brc_chip_tb",
    "files": [
      "tb/brc_tb_pkg.sv",
      "tb/brc_host_port.sv",
      "tb/brc_ring_master.sv",
      "tb/brc_out_port.sv",
      "tb/brc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=copy",
      "+test=pages",
      "+test=halftone2",
      "+test=abort",
      "+test=resets +seed=3",
      "+test=bist",
      "+test=outclk",
      "+test=ring",
      "+test=stalls +seed=5",
      "+test=fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
