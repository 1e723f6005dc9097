{
  "top": "dubbo_dca",
  "files": [
    "rtl/dca_sram_2p.sv",
    "rtl/dca_sram_1p.sv",
    "rtl/dca_clock_gate.sv",
    "rtl/dca_sync.sv",
    "rtl/dca_reset_sync.sv",
    "rtl/dca_stream_in.sv",
    "rtl/dca_join.sv",
    "rtl/dca_line_buffer.sv",
    "rtl/dca_brightness.sv",
    "rtl/dca_correlator.sv",
    "rtl/dca_subpixel.sv",
    "rtl/dca_interp.sv",
    "rtl/dca_front_end.sv",
    "rtl/dca_moment_lane.sv",
    "rtl/dca_moment_bank.sv",
    "rtl/dca_recip.sv",
    "rtl/dca_mult.sv",
    "rtl/dca_stats.sv",
    "rtl/dca_scorer.sv",
    "rtl/dca_class_model.sv",
    "rtl/dca_cand_out.sv",
    "rtl/dca_back_end.sv",
    "rtl/dca_reg_cdc.sv",
    "rtl/dca_regs.sv",
    "rtl/dubbo_dca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dubbo_dca_tb",
    "files": ["tb/dubbo_dca_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=stalls +seed=1",
      "+test=min_count +stalls +seed=2",
      "+test=registers",
      "+test=classes",
      "+test=offsets",
      "+test=flush",
      "+test=geometry",
      "+test=bright",
      "+test=moments",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dca_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
