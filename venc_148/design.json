{
  "top": "venc",
  "files": [
    "build/fill_word/src/rtl/venc_pkg.sv",
    "build/fill_word/src/rtl/venc_sync.sv",
    "build/fill_word/src/rtl/venc_reset_ctrl.sv",
    "build/fill_word/src/rtl/venc_clock_gate.sv",
    "build/fill_word/src/rtl/venc_clock_mux.sv",
    "build/fill_word/src/rtl/venc_sram_1p.sv",
    "build/fill_word/src/rtl/venc_sram_2p.sv",
    "build/fill_word/src/rtl/venc_in_fifo.sv",
    "build/fill_word/src/rtl/venc_parse.sv",
    "build/fill_word/src/rtl/venc_dct.sv",
    "venc_148/rtl/venc_slice_buf.sv",
    "venc_148/rtl/venc_quant.sv",
    "build/fill_word/src/rtl/venc_lane.sv",
    "venc_148/rtl/venc_rate.sv",
    "build/fill_word/src/rtl/venc_vlc.sv",
    "build/fill_word/src/rtl/venc_pack.sv",
    "build/fill_word/src/rtl/venc_out_fifo.sv",
    "venc_148/rtl/venc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "mem_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "tx_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venc_tb",
    "files": [
      "build/fill_word/src/tb/venc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fill_word/src/tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=config +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=backlog +seed=3 +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=reencode +seed=9 +cases=build/fill_word/src/tests/cases",
      "+test=credit +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=random +seed=7 +cases=build/fill_word/src/tests/cases",
      "+test=reset_mem +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=reset_tx +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=reset_core +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=capture +cases=build/fill_word/src/tests/cases",
      "+test=fill +cases=build/fill_word/src/tests/cases +period_ns=8.417",
      "+test=fill_reset +cases=build/fill_word/src/tests/cases +period_ns=8.417"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fill_word/src/model/venc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/venc_148/settings.tcl",
    "sdc": [
      "constraints/venc_148_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
