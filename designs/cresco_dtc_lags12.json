{
  "top": "cresco_dtc_lags12",
  "files": [
    "rtl/dtc_sync.sv",
    "rtl/dtc_reset_sync.sv",
    "rtl/dtc_clock_gate.sv",
    "rtl/dtc_clock_mux.sv",
    "rtl/dtc_clock_presence.sv",
    "rtl/dtc_clock_switch.sv",
    "rtl/dtc_bridge_lane.sv",
    "rtl/dtc_reg_port.sv",
    "rtl/dtc_sram_2p_256x32.sv",
    "rtl/dtc_sram_1p_512x32.sv",
    "rtl/dtc_sram_1p_256x64.sv",
    "rtl/dtc_sram_1p_64x64.sv",
    "rtl/dtc_sample_counter.sv",
    "rtl/dtc_coarse_delay.sv",
    "rtl/dtc_fir.sv",
    "rtl/dtc_requantizer.sv",
    "rtl/dtc_lag_correlator.sv",
    "rtl/dtc_overrange_counter.sv",
    "rtl/dtc_dump_sender.sv",
    "rtl/dtc_dump_store_512x32.sv",
    "rtl/dtc_load_receiver.sv",
    "rtl/dtc_part_regs.sv",
    "rtl/dtc_antenna_lags12.sv",
    "rtl/dtc_frame_timer.sv",
    "rtl/dtc_adc_capture.sv",
    "rtl/dtc_dump_receiver.sv",
    "rtl/dtc_envelope.sv",
    "rtl/dtc_peak_interpolator.sv",
    "rtl/dtc_pi_loop.sv",
    "rtl/dtc_load_sender.sv",
    "rtl/dtc_estimator.sv",
    "rtl/dtc_lane_bus.sv",
    "rtl/dtc_chan_output.sv",
    "rtl/cresco_dtc_lags12.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_b",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "clk_hk",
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
    "port": "rst_hk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cresco_dtc_lags12_tb",
    "files": [
      "tb/dtc_tb_pkg.sv",
      "tb/dtc_host.sv",
      "tb/dtc_lanes.sv",
      "tb/cresco_dtc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DTC_LAGS12"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop_a",
      "+test=loop_b",
      "+test=rate_change",
      "+test=clock_stop",
      "+test=switch_pause",
      "+test=resets",
      "+test=registers",
      "+test=test_exit",
      "+test=strong",
      "+test=weak"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "dtc_antenna_lags12"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cresco_dtc_lags12/config.mk",
    "sdc": [
      "constraints/cresco_dtc_lags12_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
