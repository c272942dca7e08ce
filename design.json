{
  "top": "lme",
  "files": [
    "rtl/lme_pkg.sv",
    "rtl/lme_clock_gate.sv",
    "rtl/lme_sync.sv",
    "rtl/lme_reset_sync.sv",
    "rtl/lme_cdc_handshake.sv",
    "rtl/lme_apb_regs.sv",
    "rtl/lme_core_regs.sv",
    "rtl/lme_pix_in.sv",
    "rtl/lme_rf_128x64.sv",
    "rtl/lme_rf_64x64.sv",
    "rtl/lme_window_mem.sv",
    "rtl/lme_block_mem.sv",
    "rtl/lme_search_ctrl.sv",
    "rtl/lme_sad_column.sv",
    "rtl/lme_match_array.sv",
    "rtl/lme_best.sv",
    "rtl/lme_ram_256x64.sv",
    "rtl/lme_ram_256x128.sv",
    "rtl/lme_vec_buf.sv",
    "rtl/lme_recip.sv",
    "rtl/lme_median.sv",
    "rtl/lme_term_mem.sv",
    "rtl/lme_state_mem.sv",
    "rtl/lme_solver.sv",
    "rtl/lme_vtx_out.sv",
    "rtl/lme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.869, "target_ns": 0.869},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/lme_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 1536},
  "lineage": {"kind": "own", "documents": []}
}
