{
  "top": "rubellite_tpe",
  "files": [
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram_map.sv",
    "rtl/tpe_sram_state.sv",
    "rtl/tpe_sram_queue.sv",
    "rtl/tpe_stream_in.sv",
    "rtl/tpe_config.sv",
    "rtl/tpe_frame_ctrl.sv",
    "rtl/tpe_router.sv",
    "rtl/tpe_atan_lane.sv",
    "rtl/tpe_noise_unit.sv",
    "rtl/tpe_meas_queue.sv",
    "rtl/tpe_scheduler.sv",
    "rtl/tpe_kalman_lane.sv",
    "rtl/tpe_stream_out.sv",
    "rtl/rubellite_tpe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tpe_tb",
    "files": ["tb/tpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fault_last",
      "+test=coast",
      "+test=overrun +then=drop_strobe,drop_frame_end",
      "+test=walk_end",
      "+test=backpressure +ready_percent=60",
      "+test=state_load +then=register_wait,map_wait",
      "+test=reset",
      "+test=gap",
      "+test=mixed +then=strobe_reset,router_wait",
      "+test=clamps +then=unit_s",
      "+test=segments"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
