{
  "top": "rubellite_tpe",
  "files": [
    "build/flow/eco-source/rtl/tpe_reset_sync.sv",
    "build/flow/eco-source/rtl/tpe_clock_gate.sv",
    "build/flow/eco-source/rtl/tpe_sram_map.sv",
    "build/flow/eco-source/rtl/tpe_sram_state.sv",
    "build/flow/eco-source/rtl/tpe_sram_queue.sv",
    "build/flow/eco-source/rtl/tpe_stream_in.sv",
    "build/flow/eco-source/rtl/tpe_config.sv",
    "build/flow/eco-source/rtl/tpe_frame_ctrl.sv",
    "build/flow/eco-source/rtl/tpe_router.sv",
    "build/flow/eco-source/rtl/tpe_atan_lane.sv",
    "build/flow/eco-source/rtl/tpe_noise_unit.sv",
    "build/flow/eco-source/rtl/tpe_meas_queue.sv",
    "build/flow/eco-source/rtl/tpe_scheduler.sv",
    "build/flow/eco-source/rtl/tpe_kalman_lane.sv",
    "build/flow/eco-source/rtl/tpe_stream_out.sv",
    "build/flow/eco-source/rtl/rubellite_tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tpe_tb",
    "files": [
      "build/flow/eco-source/tb/tpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/flow/eco-source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fault_last",
      "+test=coast",
      "+test=overrun",
      "+test=walk_end",
      "+test=backpressure +ready_percent=60",
      "+test=state_load",
      "+test=reset",
      "+test=gap",
      "+test=mixed",
      "+test=clamps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/flow/eco-source/model/tpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
