{
  "top": "prstx_lane",
  "files": [
    "rtl/common/prstx_clock_gate.sv",
    "rtl/lane/prstx_lane_clocks.sv",
    "rtl/lane/prstx_lane_control.sv",
    "rtl/lane/prstx_lane_farrow.sv",
    "rtl/lane/prstx_lane_hb1.sv",
    "rtl/lane/prstx_lane_handoff1.sv",
    "rtl/lane/prstx_lane_hb2.sv",
    "rtl/lane/prstx_lane_handoff2.sv",
    "rtl/lane/prstx_lane_nco.sv",
    "rtl/lane/prstx_lane_cordic.sv",
    "rtl/lane/prstx_lane_gain.sv",
    "rtl/lane/prstx_lane_gain_queue.sv",
    "rtl/lane/prstx_lane.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prstx_tb",
    "files": [
      "rtl/common/prstx_clock_mux.sv",
      "rtl/common/prstx_sync2.sv",
      "rtl/common/prstx_sram.sv",
      "rtl/top/prstx_top_clocks.sv",
      "rtl/top/prstx_reset_control.sv",
      "rtl/top/prstx_sync_control.sv",
      "rtl/top/prstx_apb_regs.sv",
      "rtl/top/prstx_config_cdc.sv",
      "rtl/top/prstx_carrier_buffer.sv",
      "rtl/top/prstx_run_control.sv",
      "rtl/top/prstx_combiner.sv",
      "rtl/top/prstx_update_register.sv",
      "rtl/top/prstx_reference.sv",
      "rtl/top/prstx_correlator.sv",
      "rtl/top/prstx_vector_cordic.sv",
      "rtl/top/prstx_loop_divider.sv",
      "rtl/top/prstx_estimator.sv",
      "rtl/top/prstx_loop_filter.sv",
      "rtl/top/prstx_loop.sv",
      "rtl/top/prstx.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/prstx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
  "model": "model/prstx_model/lane.py",
  "macros": [],
  "flow": {
    "config": "flow/settings/prstx_lane.tcl",
    "sdc": [
      "constraints/prstx_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  }
}
