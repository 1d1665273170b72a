{
  "top": "bmt",
  "files": [
    "rtl/bmt_pkg.sv",
    "rtl/bmt_sync.sv",
    "rtl/bmt_reset_sync.sv",
    "rtl/bmt_clock_gate.sv",
    "rtl/bmt_clock_mux.sv",
    "rtl/bmt_occ.sv",
    "rtl/bmt_ingress.sv",
    "rtl/bmt_correlator.sv",
    "rtl/bmt_energy.sv",
    "rtl/bmt_trigger.sv",
    "rtl/bmt_capture.sv",
    "rtl/bmt_scheduler.sv",
    "rtl/bmt_estimator.sv",
    "rtl/bmt_rotator.sv",
    "rtl/bmt_equalizer.sv",
    "rtl/bmt_evm.sv",
    "rtl/bmt_record.sv",
    "rtl/bmt_reference.sv",
    "rtl/bmt_symbol_store.sv",
    "rtl/bmt_apb_regs.sv",
    "rtl/bmt_apb_bridge.sv",
    "rtl/bmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "est_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "smp_clk",
      "period_ns": 8.888,
      "target_ns": 8.888
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "est_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmt_tb",
    "files": [
      "tb/bmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=reset_est",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=backpressure",
      "+test=cases",
      "+test=freeze",
      "+test=arm_holdoff",
      "+test=capture",
      "+test=long_run"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bmt_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}