{
  "top": "hakea_ipm",
  "files": [
    "rtl/ipm_pkg.sv",
    "rtl/ipm_sync.sv",
    "rtl/ipm_clock_gate.sv",
    "rtl/ipm_gated_register.sv",
    "rtl/ipm_ahb_regs.sv",
    "rtl/ipm_edge_rx.sv",
    "rtl/ipm_frame_ctrl.sv",
    "rtl/ipm_peak_find.sv",
    "rtl/ipm_pose_est.sv",
    "rtl/ipm_reset_sync.sv",
    "rtl/ipm_reset_hold.sv",
    "rtl/ipm_sram_2p_256x32.sv",
    "rtl/ipm_accum_bank.sv",
    "rtl/ipm_vote_lane.sv",
    "rtl/ipm_vote_array.sv",
    "rtl/ipm_bilinear.sv",
    "rtl/ipm_sram_1p_256x64.sv",
    "rtl/ipm_tile_cache.sv",
    "rtl/ipm_warp_coord.sv",
    "rtl/ipm_warp_engine.sv",
    "rtl/hakea_ipm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "hclk",
      "period_ns": 15.15,
      "target_ns": 15.15
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hakea_ipm_tb",
    "files": [
      "tb/ipm_tb_pkg.sv",
      "tb/ipm_tb_edge_source.sv",
      "tb/ipm_tb_ahb_master.sv",
      "tb/ipm_tb_axi_memory.sv",
      "tb/ipm_tb_view_sink.sv",
      "tb/hakea_ipm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained_warp",
      "+test=sustained_vote",
      "+test=same_bin",
      "+test=commit",
      "+test=frames",
      "+test=near_parallel",
      "+test=axi_error",
      "+test=warp_border",
      "+test=warp_sweep",
      "+test=multi_frame",
      "+test=reset_core",
      "+test=reset_fabric"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ipm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
