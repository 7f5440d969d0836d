{
  "top": "tde_top",
  "files": [
    "build/eco/src/rtl/tde_pkg.sv",
    "build/eco/src/rtl/tde_sram_2p512x16.sv",
    "build/eco/src/rtl/tde_clkgate.sv",
    "build/eco/src/rtl/tde_mbist_collar.sv",
    "build/eco/src/rtl/tde_glcm_fifo.sv",
    "build/eco/src/rtl/tde_glcm_pair.sv",
    "build/eco/src/rtl/tde_glcm_pend.sv",
    "build/eco/src/rtl/tde_glcm_bank.sv",
    "build/eco/src/rtl/tde_glcm_sweep.sv",
    "build/eco/src/rtl/tde_glcm_weight.sv",
    "build/eco/src/rtl/tde_glcm_mac.sv",
    "build/eco/src/rtl/tde_glcm_feat.sv",
    "build/eco/src/rtl/tde_glcm.sv",
    "build/eco/src/rtl/tde_sram_1p512x64.sv",
    "build/eco/src/rtl/tde_sram_2p256x32.sv",
    "build/eco/src/rtl/tde_clkmux.sv",
    "build/eco/src/rtl/tde_sync.sv",
    "build/eco/src/rtl/tde_rst_sync.sv",
    "build/eco/src/rtl/tde_cdc_handshake.sv",
    "build/eco/src/rtl/tde_apb_regs.sv",
    "build/eco/src/rtl/tde_mbist_ctrl.sv",
    "build/eco/src/rtl/tde_clkctl.sv",
    "build/eco/src/rtl/tde_pix_in.sv",
    "build/eco/src/rtl/tde_ref_stage.sv",
    "build/eco/src/rtl/tde_quant.sv",
    "build/eco/src/rtl/tde_linebuf.sv",
    "build/eco/src/rtl/tde_sobel.sv",
    "build/eco/src/rtl/tde_hist.sv",
    "build/eco/src/rtl/tde_bcast.sv",
    "build/eco/src/rtl/tde_desc.sv",
    "build/eco/src/rtl/tde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tclk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tde_top_tb",
    "files": [
      "build/eco/src/tb/tde_tb_pkg.sv",
      "build/eco/src/tb/tde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure",
      "+test=hazards",
      "+test=bist",
      "+test=cases +cases=build/eco/src/tests/cases",
      "+test=apb",
      "+test=capture",
      "+test=saturation",
      "+test=saturation_discard"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/tde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "tde_glcm"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tde_top/config.mk",
    "sdc": [
      "constraints/tde_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
