{
  "top": "rgbw_demosaic_hr",
  "files": [
    "build/hr/src/rtl/dms_pkg.sv",
    "build/hr/src/rtl/clock_gate.sv",
    "build/hr/src/rtl/reset_sync.sv",
    "build/hr/src/rtl/sram_512x64.sv",
    "build/hr/src/rtl/line_buffer.sv",
    "build/hr/src/rtl/window.sv",
    "build/hr/src/rtl/reciprocal.sv",
    "build/hr/src/rtl/white_infill.sv",
    "build/hr/src/rtl/ratio_unit.sv",
    "build/hr/src/rtl/solver.sv",
    "build/hr/src/rtl/channel_average.sv",
    "build/hr/src/rtl/highlight_blend.sv",
    "build/hr/src/rtl/slope_divider.sv",
    "build/hr/src/rtl/pixel_input.sv",
    "build/hr/src/rtl/frame_control.sv",
    "build/hr/src/rtl/pixel_output.sv",
    "build/hr/src/rtl/axil_regs.sv",
    "build/hr/src/rtl/config_shadow.sv",
    "build/hr/src/rtl/rgbw_demosaic_hr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "axil_clk", "period_ns": 16.94, "target_ns": 16.94}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rgbw_demosaic_tb",
    "files": ["build/hr/src/tb/rgbw_demosaic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=hr_workload",
      "+test=hr_sweep",
      "+test=hr_headlight",
      "+test=hr_led",
      "+test=hr_corners",
      "+test=hr_counter",
      "+test=hr_apply",
      "+test=hr_core_reset",
      "+test=hr_axil_reset",
      "+test=hr_both_resets",
      "+test=hr_ranges",
      "+test=hr_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rgbw_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
