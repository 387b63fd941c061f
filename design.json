{
  "top": "snowcap_ctr",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_reset_sync.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_sram_256x48.sv",
    "rtl/ctr_sram_256x64.sv",
    "rtl/ctr_sram_256x32.sv",
    "rtl/ctr_regfile.sv",
    "rtl/ctr_reg_port.sv",
    "rtl/ctr_input.sv",
    "rtl/ctr_farrow.sv",
    "rtl/ctr_timing_loop.sv",
    "rtl/ctr_derotator.sv",
    "rtl/ctr_rect_to_polar.sv",
    "rtl/ctr_carrier_loop.sv",
    "rtl/ctr_acquisition.sv",
    "rtl/ctr_burst_control.sv",
    "rtl/ctr_symbol_queue.sv",
    "rtl/snowcap_ctr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "snowcap_ctr_tb",
    "files": ["tb/snowcap_ctr_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "build/throttle/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=result_clear",
      "+test=result_poll",
      "+test=reset_clear",
      "+test=grant_block",
      "+test=output_spacing",
      "+test=port2_window",
      "+test=seed_ack"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctr_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/snowcap_ctr.func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
