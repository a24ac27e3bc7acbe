{
  "top": "prstx",
  "files": [
    "build/prstx_eco/rtl/common/prstx_clock_gate.sv",
    "build/prstx_eco/rtl/common/prstx_clock_mux.sv",
    "build/prstx_eco/rtl/common/prstx_sync2.sv",
    "build/prstx_eco/rtl/common/prstx_sram.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_clocks.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_control.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_farrow.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_hb1.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_handoff1.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_hb2.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_handoff2.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_nco.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_cordic.sv",
    "build/prstx_eco/rtl/lane/prstx_lane_gain.sv",
    "build/prstx_eco/rtl/lane/prstx_lane.sv",
    "build/prstx_eco/rtl/top/prstx_top_clocks.sv",
    "build/prstx_eco/rtl/top/prstx_reset_control.sv",
    "build/prstx_eco/rtl/top/prstx_sync_control.sv",
    "build/prstx_eco/rtl/top/prstx_apb_regs.sv",
    "build/prstx_eco/rtl/top/prstx_config_cdc.sv",
    "build/prstx_eco/rtl/top/prstx_carrier_buffer.sv",
    "build/prstx_eco/rtl/top/prstx_run_control.sv",
    "build/prstx_eco/rtl/top/prstx_combiner.sv",
    "build/prstx_eco/rtl/top/prstx_update_register.sv",
    "build/prstx_eco/rtl/top/prstx_reference.sv",
    "build/prstx_eco/rtl/top/prstx_correlator.sv",
    "build/prstx_eco/rtl/top/prstx_vector_cordic.sv",
    "build/prstx_eco/rtl/top/prstx_loop_divider.sv",
    "build/prstx_eco/rtl/top/prstx_estimator.sv",
    "build/prstx_eco/rtl/top/prstx_loop_filter.sv",
    "build/prstx_eco/rtl/top/prstx_loop.sv",
    "build/prstx_eco/rtl/top/prstx.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "A Fixed-Point Type for Octave"
    ]
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "prstx_tb",
    "files": [
      "tb/prstx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=loop",
      "+test=bursts",
      "+test=sync",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=reset_handshake",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=reset_together +verilator+rand+reset+2 +verilator+seed+7 +seed=7"
    ]
  },
  "model": "model/prstx_model/top.py",
  "macros": [
    "fakeram_256x64",
    "prstx_lane"
  ],
  "flow": {
    "config": "flow/settings/prstx.tcl",
    "sdc": [
      "constraints/prstx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  }
}
