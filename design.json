{
  "top": "skc",
  "files": [
    "rtl/ihp/skc_sync.sv",
    "rtl/ihp/skc_icg.sv",
    "rtl/ihp/skc_clk_mux.sv",
    "rtl/ihp/skc_row_store.sv",
    "rtl/ihp/skc_kernel_bank.sv",
    "rtl/skc_kernel_copy.sv",
    "rtl/skc_reset_sync.sv",
    "rtl/skc_pix_in.sv",
    "rtl/skc_seq.sv",
    "rtl/skc_smile_eval.sv",
    "rtl/skc_keystone_eval.sv",
    "rtl/skc_row_select.sv",
    "rtl/skc_spectral_mac.sv",
    "rtl/skc_window.sv",
    "rtl/skc_crossbar.sv",
    "rtl/skc_spatial_mac.sv",
    "rtl/skc_pix_out.sv",
    "rtl/skc_datapath.sv",
    "rtl/skc_reg_if.sv",
    "rtl/skc_regs.sv",
    "rtl/skc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skc_tb",
    "files": [
      "tb/skc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=gaps",
      "+test=errors",
      "+test=clamps",
      "+test=abort",
      "+test=regs",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/skc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/ihp/skc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
