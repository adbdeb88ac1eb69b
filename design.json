{
  "top": "hmc",
  "files": [
    "rtl/hmc_pkg.sv",
    "rtl/hmc_reset_sync.sv",
    "rtl/hmc_clock_gate.sv",
    "rtl/hmc_sram_2p_512x32.sv",
    "rtl/hmc_sram_1p_256x64.sv",
    "rtl/hmc_sram_1p_512x64.sv",
    "rtl/hmc_pixel_in.sv",
    "rtl/hmc_fringe_acc.sv",
    "rtl/hmc_cordic.sv",
    "rtl/hmc_phase_store.sv",
    "rtl/hmc_unwrap.sv",
    "rtl/hmc_lane.sv",
    "rtl/hmc_moments_acc.sv",
    "rtl/hmc_moments.sv",
    "rtl/hmc_pad_tracker.sv",
    "rtl/hmc_solver_add.sv",
    "rtl/hmc_solver_mul.sv",
    "rtl/hmc_solver.sv",
    "rtl/hmc_verdict_out.sv",
    "rtl/hmc_axil.sv",
    "rtl/hmc_regs.sv",
    "rtl/hmc.sv"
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
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmc_tb",
    "files": [
      "tb/hmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=back2back",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=backpressure",
      "+test=ninth_pad",
      "+test=framing",
      "+test=refrace",
      "+test=shadow",
      "+test=padcross",
      "+test=close_pair,queued_closes,close_burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hmc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
