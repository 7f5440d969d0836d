{
  "top": "tde_glcm",
  "files": [
    "rtl/tde_pkg.sv",
    "rtl/tde_sram_2p512x16.sv",
    "rtl/tde_clkgate.sv",
    "rtl/tde_mbist_collar.sv",
    "rtl/tde_glcm_fifo.sv",
    "rtl/tde_glcm_pair.sv",
    "rtl/tde_glcm_pend.sv",
    "rtl/tde_glcm_bank.sv",
    "rtl/tde_glcm_sweep.sv",
    "rtl/tde_glcm_weight.sv",
    "rtl/tde_glcm_mac.sv",
    "rtl/tde_glcm_feat.sv",
    "rtl/tde_glcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tde_top_tb",
    "files": [
      "rtl/tde_sram_1p512x64.sv",
      "rtl/tde_sram_2p256x32.sv",
      "rtl/tde_clkmux.sv",
      "rtl/tde_sync.sv",
      "rtl/tde_rst_sync.sv",
      "rtl/tde_cdc_handshake.sv",
      "rtl/tde_apb_regs.sv",
      "rtl/tde_mbist_ctrl.sv",
      "rtl/tde_clkctl.sv",
      "rtl/tde_pix_in.sv",
      "rtl/tde_ref_stage.sv",
      "rtl/tde_quant.sv",
      "rtl/tde_linebuf.sv",
      "rtl/tde_sobel.sv",
      "rtl/tde_hist.sv",
      "rtl/tde_bcast.sv",
      "rtl/tde_desc.sv",
      "rtl/tde_top.sv",
      "tb/tde_tb_pkg.sv",
      "tb/tde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_glcm0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure",
      "+test=hazards",
      "+test=bist",
      "+test=cases",
      "+test=apb",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tde_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tde_glcm/config.mk",
    "sdc": [
      "constraints/tde_glcm.flow.sdc"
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
