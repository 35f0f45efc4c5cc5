{
  "top": "sre",
  "files": [
    "rtl/sre_reset_sync.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sram_sp.sv",
    "rtl/sre_rf_2p.sv",
    "rtl/sre_db_code.sv",
    "rtl/sre_db_avg.sv",
    "rtl/sre_intake.sv",
    "rtl/sre_restab.sv",
    "rtl/sre_rssi_hist.sv",
    "rtl/sre_proj.sv",
    "rtl/sre_xbar.sv",
    "rtl/sre_map_bank.sv",
    "rtl/sre_map.sv",
    "rtl/sre_rssi_avg.sv",
    "rtl/sre_eval_feed.sv",
    "rtl/sre_eval.sv",
    "rtl/sre_thresh.sv",
    "rtl/sre_sort.sv",
    "rtl/sre_ctrl.sv",
    "rtl/sre_cfg_core.sv",
    "rtl/sre_regs.sv",
    "rtl/sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_fabric",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=reset_core",
      "+test=config +seed=3 +fabric_phase_ps=1300",
      "+test=empty +seed=4",
      "+test=history +seed=5",
      "+test=merge +seed=6",
      "+test=random1 +seed=7 +fabric_phase_ps=2700",
      "+test=random2 +seed=8 +fabric_phase_ps=500",
      "+test=resets +seed=9",
      "+test=resets +seed=10 +sweep_first=1 +fabric_phase_ps=2100",
      "+test=config +seed=11 +fabric_phase_ps=3700"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_selection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}