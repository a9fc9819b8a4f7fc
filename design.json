{
  "top": "txpwm",
  "files": [
    "rtl/txpwm_pkg.sv",
    "rtl/txpwm_sync.sv",
    "rtl/txpwm_clock_gate.sv",
    "rtl/txpwm_reset_sync.sv",
    "rtl/txpwm_lane_scale.sv",
    "rtl/txpwm_lane_bounds.sv",
    "rtl/txpwm_lane_divide.sv",
    "rtl/txpwm_level_select.sv",
    "rtl/txpwm_level_compare.sv",
    "rtl/txpwm_level_search.sv",
    "rtl/txpwm_level_state.sv",
    "rtl/txpwm_level_prepare.sv",
    "rtl/txpwm_lane.sv",
    "rtl/txpwm_tile.sv",
    "rtl/txpwm_apb_bridge.sv",
    "rtl/txpwm_regfile.sv",
    "rtl/txpwm_sequencer.sv",
    "rtl/txpwm_sram.sv",
    "rtl/txpwm_output_bank.sv",
    "rtl/txpwm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txpwm_tb",
    "files": [
      "tb/txpwm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": null,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=6.666",
      "+test=vectors +set=0 +seed=2",
      "+test=vectors +set=1 +seed=3",
      "+test=mask,findings +seed=4",
      "+test=abort +minpw=40 +case=rand0 +abort_at=250 +seed=5",
      "+test=abort +minpw=63 +case=case5 +abort_at=800 +seed=6",
      "+test=apb +seed=7",
      "+test=collide +seed=8 +period_ns=7.407",
      "+test=resets +part=traffic +seed=9 +period_ns=12",
      "+test=resets +part=sweep +seed=10 +period_ns=7.407",
      "+test=random_resets +case=rand1 +seed=11",
      "+test=random_resets +case=rand2 +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txpwm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "txpwm_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txpwm/config.mk",
    "sdc": [
      "constraints/txpwm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intervals_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
