{
  "top": "wuppertal_tee",
  "files": [
    "build/wuppertal_tee_eco/src/rtl/tee_pkg.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_axi.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_axi_regs.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_axi_slave.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_clock_gate.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_dispatch.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_engine.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_lane_fifo.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_lut.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_merge.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_out_fifo.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_packer.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_region_gate.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_reset_sync.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_sram_1p_512x64.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_sram_2p_256x32.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_sram_2p_512x32.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_sync.sv",
    "build/wuppertal_tee_eco/src/rtl/tee_tile_map.sv",
    "build/wuppertal_tee_eco/src/rtl/wuppertal_tee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "aclk",
      "period_ns": 15.686,
      "target_ns": 15.686
    },
    {
      "port": "rx0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_wuppertal_tee",
    "files": [
      "build/wuppertal_tee_eco/src/model/tee_model_pkg.sv",
      "build/wuppertal_tee_eco/src/tb/tb_stream_pkg.sv",
      "build/wuppertal_tee_eco/src/tb/tb_epoch_pkg.sv",
      "build/wuppertal_tee_eco/src/tb/tb_wuppertal_tee.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=engines",
      "+test=tiles",
      "+test=merge",
      "+test=forward",
      "+test=backpressure",
      "+test=control",
      "+test=resets",
      "+test=reset_start",
      "+test=edges",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/wuppertal_tee_eco/src/model/tee_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_mhits_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
