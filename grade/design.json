{
  "top": "bmt",
  "files": [
    "build/eco/src/rtl/bmt_pkg.sv",
    "build/eco/src/rtl/bmt_sync.sv",
    "build/eco/src/rtl/bmt_reset_sync.sv",
    "build/eco/src/rtl/bmt_state_sync.sv",
    "build/eco/src/rtl/bmt_clock_gate.sv",
    "build/eco/src/rtl/bmt_clock_mux.sv",
    "build/eco/src/rtl/bmt_occ.sv",
    "build/eco/src/rtl/bmt_ingress.sv",
    "build/eco/src/rtl/bmt_correlator.sv",
    "build/eco/src/rtl/bmt_energy.sv",
    "build/eco/src/rtl/bmt_trigger.sv",
    "build/eco/src/rtl/bmt_capture.sv",
    "build/eco/src/rtl/bmt_scheduler.sv",
    "build/eco/src/rtl/bmt_estimator.sv",
    "build/eco/src/rtl/bmt_rotator.sv",
    "build/eco/src/rtl/bmt_equalizer.sv",
    "build/eco/src/rtl/bmt_evm.sv",
    "build/eco/src/rtl/bmt_record.sv",
    "build/eco/src/rtl/bmt_reference.sv",
    "build/eco/src/rtl/bmt_symbol_store.sv",
    "build/eco/src/rtl/bmt_apb_regs.sv",
    "build/eco/src/rtl/bmt_apb_bridge.sv",
    "build/eco/src/rtl/bmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "est_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/eco/src/tb/bmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/bmt_model.py",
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
