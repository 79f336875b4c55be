{
  "top": "venc",
  "files": [
    "rtl/venc_pkg.sv",
    "rtl/venc_sync.sv",
    "rtl/venc_reset_ctrl.sv",
    "rtl/venc_clock_gate.sv",
    "rtl/venc_clock_mux.sv",
    "rtl/venc_sram_1p.sv",
    "rtl/venc_sram_2p.sv",
    "rtl/venc_in_fifo.sv",
    "rtl/venc_parse.sv",
    "rtl/venc_dct.sv",
    "venc_148/rtl/venc_slice_buf.sv",
    "venc_148/rtl/venc_quant.sv",
    "rtl/venc_lane.sv",
    "venc_148/rtl/venc_rate.sv",
    "rtl/venc_vlc.sv",
    "rtl/venc_pack.sv",
    "rtl/venc_out_fifo.sv",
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
      "tb/venc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload +cases=tests/cases +period_ns=8.417",
      "+test=config +cases=tests/cases +period_ns=8.417",
      "+test=backlog +seed=3 +cases=tests/cases +period_ns=8.417",
      "+test=reencode +seed=9 +cases=tests/cases",
      "+test=credit +cases=tests/cases +period_ns=8.417",
      "+test=random +seed=7 +cases=tests/cases",
      "+test=reset_mem +cases=tests/cases +period_ns=8.417",
      "+test=reset_tx +cases=tests/cases +period_ns=8.417",
      "+test=reset_core +cases=tests/cases +period_ns=8.417",
      "+test=capture +cases=tests/cases",
      "+test=fill +cases=tests/cases +period_ns=8.417",
      "+test=fill_reset +cases=tests/cases +period_ns=8.417"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/venc_model.py",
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
