{
  "top": "lme",
  "files": [
    "rtl/lme_pkg.sv",
    "rtl/lme_clock_gate.sv",
    "rtl/lme_sync.sv",
    "rtl/lme_state_sync.sv",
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
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lme_tb",
    "files": [
      "model/lme_model_pkg.sv",
      "tb/lme_tb_pkg.sv",
      "tb/lme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic +seed=2",
      "+test=sizes +seed=3",
      "+test=iterations +seed=4",
      "+test=frames +seed=5",
      "+test=errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=ties +seed=9",
      "+test=extremes +seed=10",
      "+test=registers +seed=11",
      "+test=schedule +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lme_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 1536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
