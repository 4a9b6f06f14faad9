{
  "top": "braga_irc",
  "files": [
    "build/eco/src/rtl/irc_sync.v",
    "build/eco/src/rtl/irc_reset_sync.v",
    "build/eco/src/rtl/irc_clock_gate.v",
    "build/eco/src/rtl/irc_mbist_collar.v",
    "build/eco/src/rtl/irc_sram_2p.v",
    "build/eco/src/rtl/irc_sram_1p.v",
    "build/eco/src/rtl/irc_mbist.v",
    "build/eco/src/rtl/irc_regs.v",
    "build/eco/src/rtl/irc_input.v",
    "build/eco/src/rtl/irc_tile_buffer.v",
    "build/eco/src/rtl/irc_estimator.v",
    "build/eco/src/rtl/irc_cov_valid.v",
    "build/eco/src/rtl/irc_cov_smooth.v",
    "build/eco/src/rtl/irc_cov_band_a.v",
    "build/eco/src/rtl/irc_cov_band_b.v",
    "build/eco/src/rtl/irc_cov_store.v",
    "build/eco/src/rtl/irc_rsqrt.v",
    "build/eco/src/rtl/irc_reliability.v",
    "build/eco/src/rtl/irc_solver.v",
    "build/eco/src/rtl/irc_lane.v",
    "build/eco/src/rtl/irc_feedback.v",
    "build/eco/src/rtl/irc_symbol_buffer.v",
    "build/eco/src/rtl/braga_irc.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "braga_irc_tb",
    "files": [
      "build/eco/src/tb/braga_irc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=bist",
      "+test=errors",
      "+test=noisefree",
      "+test=bistdrain",
      "+test=cases",
      "+test=firstslot"
    ],
    "defines": {
      "CASE_DIR": "\"build/eco/src/tests/cases/\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/irc_arith.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_cycles",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
