{
  "top": "mru_lane",
  "files": [
    "rtl/mru_lane.v",
    "rtl/mru_elastic_buffer.v",
    "rtl/mru_nco.v",
    "rtl/mru_sine_table.v",
    "rtl/mru_mixer.v",
    "rtl/mru_integrator.v",
    "rtl/mru_lane_ctrl.v",
    "rtl/mru_clock_gate.v",
    "rtl/mru_clock_mux.v",
    "rtl/mru_reset_sync.v",
    "rtl/mru_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_rclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mru_tb",
    "files": [
      "rtl/sheratan_mru.v",
      "rtl/mru_seq_rx.v",
      "rtl/mru_config.v",
      "rtl/mru_deskew.v",
      "rtl/mru_weight_fetch.v",
      "rtl/mru_gather.v",
      "rtl/mru_likelihood.v",
      "rtl/mru_decision.v",
      "rtl/mru_result_tx.v",
      "rtl/mru_reset_ctrl.v",
      "rtl/mru_sram_256x128.v",
      "rtl/mru_sram_32x46.v",
      "tb/mru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=clock_offset",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=result_stall",
      "+test=held_packets",
      "+test=bad_lanes",
      "+test=arm_between_markers",
      "+test=stride_limits",
      "+test=threshold_edges",
      "+test=weight_rewrite",
      "+test=stopped_lane_clock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mru_lane/config.mk",
    "sdc": [
      "constraints/mru_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
