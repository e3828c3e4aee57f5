{
  "top": "sawyer_ps",
  "files": [
    "rtl/beamformer.v",
    "rtl/control_registers.v",
    "rtl/frame_timebase.v",
    "rtl/job_queue_ram.v",
    "rtl/job_sequencer.v",
    "rtl/long_code_generator.v",
    "rtl/peak_picker.v",
    "rtl/register_port.v",
    "rtl/reset_sync.v",
    "rtl/result_buffer.v",
    "rtl/result_ram.v",
    "rtl/sawyer_ps.v",
    "rtl/sync_2ff.v",
    "rtl/correlator.v",
    "rtl/correlator_lane.v",
    "rtl/lane_sequencer.v",
    "rtl/lane_broadcast.v",
    "rtl/code_window.v",
    "rtl/profile_rmw.v",
    "rtl/profile_reader.v",
    "rtl/profile_ram.v",
    "rtl/clock_gate.v",
    "rtl/lane_adder.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "cpu_clk",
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
      "port": "cpu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sawyer_ps_tb",
    "files": [
      "tb/sawyer_ps_tb.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=real_rate",
      "+test=sparse",
      "+test=core_reset_traffic",
      "+test=core_reset_handshake",
      "+test=cpu_reset",
      "+test=report_full",
      "+test=slot_load",
      "+test=slot_prepare",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/correlator.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sawyer_ps/config.mk",
    "sdc": [
      "constraints/sawyer_ps_func.sdc"
    ]
  },
  "goal": {
    "figure": "updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
