{
  "top": "fde_top",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_copy_stage.sv",
    "rtl/common/reset_stage.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sram_coef.sv",
    "rtl/common/sram_deskew.sv",
    "rtl/common/sync_bits.sv",
    "rtl/chan/capture_fifo.sv",
    "rtl/chan/capture_fifo_read.sv",
    "rtl/chan/capture_fifo_write.sv",
    "rtl/chan/chan_regs.sv",
    "rtl/chan/cmult.sv",
    "rtl/chan/cos_sin.sv",
    "rtl/chan/demapper.sv",
    "rtl/chan/equalizer.sv",
    "rtl/chan/fde_chan.sv",
    "rtl/chan/fft_butterfly.sv",
    "rtl/chan/fft_control.sv",
    "rtl/chan/fft_fwd.sv",
    "rtl/chan/fft_inv.sv",
    "rtl/chan/fft_multiplier.sv",
    "rtl/chan/fft_twiddle.sv",
    "rtl/chan/fft_twiddle_stage.sv",
    "rtl/chan/framer.sv",
    "rtl/chan/lane_capture.sv",
    "rtl/chan/lane_clock_monitor.sv",
    "rtl/chan/pilot_phase.sv",
    "rtl/top/coef_control.sv",
    "rtl/top/deskew_control.sv",
    "rtl/top/deskew_writer.sv",
    "rtl/top/fde_top.sv",
    "rtl/top/phase_loop.sv",
    "rtl/top/remapper.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/ring_bridge.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/training_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_fclk_0",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_1",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_2",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_3",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_4",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_5",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_6",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "rx_fclk_7",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_top_tb",
    "files": [
      "tb/cells/AO22x2_ASAP7_75t_L.sv",
      "tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cells/INVx2_ASAP7_75t_L.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/lane_source.sv",
      "tb/ring_master.sv",
      "tb/llr_checker.sv",
      "tb/fde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/static",
      "tests/cases/rounding",
      "tests/cases/leading",
      "tests/cases/offset",
      "tests/cases/loop"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=core_reset +verilator+error+limit+100",
      "+test=ring_reset +verilator+error+limit+100",
      "+test=lane_reset +then=ready_return +verilator+error+limit+100",
      "+test=late_lane_clock +verilator+error+limit+100",
      "+test=skew_range +over_skew=263 +verilator+error+limit+100",
      "+test=dead_lane +verilator+error+limit+100",
      "+test=commit +then=commit_late_lane +verilator+error+limit+100",
      "+test=offset +verilator+error+limit+100",
      "+test=leading_path +verilator+error+limit+100",
      "+test=lane_clock +verilator+error+limit+100",
      "+test=coefficient +verilator+error+limit+100"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fde_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fde_top/setup.tcl",
    "sdc": [
      "constraints/fde_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_slots_per_kcycle",
    "claimed": 6000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
