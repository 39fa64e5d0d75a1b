{
  "top": "fde_chan",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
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
    "rtl/chan/pilot_phase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_fclk",
      "period_ns": 2.509804,
      "target_ns": 2.509804
    },
    {
      "port": "scan_clk",
      "period_ns": 0.941176,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_chan_tb",
    "files": [
      "tb/cells/AO22x2_ASAP7_75t_L.sv",
      "tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cells/INVx2_ASAP7_75t_L.sv",
      "tb/lane_source.sv",
      "tb/fde_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition",
      "tests/cases/leading",
      "tests/cases/saturate"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=residency_long +verilator+error+limit+100",
      "+test=residency_short +verilator+error+limit+100",
      "+test=lane_reset +verilator+error+limit+100",
      "+test=core_reset +verilator+error+limit+100",
      "+test=lane_clock +verilator+error+limit+100",
      "+test=late_lane_clock +verilator+error+limit+100",
      "+test=frame_edge +verilator+error+limit+100",
      "+test=leading_path +verilator+error+limit+100",
      "+test=saturate +verilator+error+limit+100",
      "+test=lane_core_reset +verilator+error+limit+100",
      "+test=reset_pulse +verilator+error+limit+100",
      "+test=overflow +verilator+error+limit+100"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fde_chan/setup.tcl",
    "sdc": [
      "constraints/fde_chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
