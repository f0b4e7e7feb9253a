{
  "top": "agung_tcr",
  "files": [
    "rtl/tcr_pkg.sv",
    "rtl/tcr_clock_gate.sv",
    "rtl/tcr_clock_mux.sv",
    "rtl/tcr_sync.sv",
    "rtl/tcr_reset_sync.sv",
    "rtl/tcr_sram_128x64.sv",
    "rtl/lane_control.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_farrow.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_ted.sv",
    "rtl/tcr_lane.sv",
    "rtl/tcr_clocking.sv",
    "rtl/tcr_packet_decoder.sv",
    "rtl/tcr_power_sequencer.sv",
    "rtl/tcr_config.sv",
    "rtl/tcr_scheduler.sv",
    "rtl/tcr_acquisition.sv",
    "rtl/tcr_loop_filter.sv",
    "rtl/tcr_lane_phase.sv",
    "rtl/tcr_timing_loop.sv",
    "rtl/tcr_deskew.sv",
    "rtl/tcr_ring_control.sv",
    "rtl/tcr_symbols.sv",
    "rtl/tcr_phase_est.sv",
    "rtl/tcr_derotator.sv",
    "rtl/tcr_framer.sv",
    "rtl/agung_tcr.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_adc0", "period_ns": 2.133, "target_ns": 2.133},
    {"port": "clk_adc1", "period_ns": 2.133, "target_ns": 2.133},
    {"port": "clk_adc2", "period_ns": 2.133, "target_ns": 2.133},
    {"port": "clk_adc3", "period_ns": 2.133, "target_ns": 2.133}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc0_n", "active": "low", "sync": false},
    {"port": "rst_adc1_n", "active": "low", "sync": false},
    {"port": "rst_adc2_n", "active": "low", "sync": false},
    {"port": "rst_adc3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "agung_tcr_tb",
    "files": ["tb/agung_tcr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +then=capture",
      "+test=reset_core",
      "+test=reset_adc0",
      "+test=reset_adc1",
      "+test=reset_adc2",
      "+test=reset_adc3",
      "+test=skew +then=reach",
      "+test=drift",
      "+test=phase +then=taps",
      "+test=config",
      "+test=config +variant=test_mode"
    ]
  },
  "spec": "doc/",
  "model": "model/",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "rtl/sim/fakeregfile_128x64.sv"},
    {"name": "tcr_lane"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/agung_tcr_func.sdc", "constraints/agung_tcr_shift.sdc"]},
  "goal": {"figure": "symbol_rate_margin", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Experimental study of an improved Gardner timing recovery method in coherent optical DQPSK systems",
      "FPGA implementation of a clock recovery algorithm for coherent optical receivers",
      "Gardner timing recovery (encyclopedia article)"
    ]
  }
}
