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
    "rtl/venc_slice_buf.sv",
    "rtl/venc_quant.sv",
    "rtl/venc_lane.sv",
    "rtl/venc_rate.sv",
    "rtl/venc_vlc.sv",
    "rtl/venc_pack.sv",
    "rtl/venc_out_fifo.sv",
    "rtl/venc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.417,
      "target_ns": 8.417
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
      "+test=workload",
      "+test=config",
      "+test=backlog +seed=3",
      "+test=reencode +seed=9",
      "+test=credit",
      "+test=random +seed=7",
      "+test=reset_mem",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=capture",
      "+test=fill",
      "+test=fill_reset"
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
    "config": "flow/venc/config.tcl",
    "sdc": [
      "constraints/venc_func.sdc"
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
