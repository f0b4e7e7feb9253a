// Four-state check that no control output of agung_tcr is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  import tcr_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 2000;

  logic                   clk_core;
  logic                   rst_core_n;
  logic                   clk_adc;
  logic                   rst_adc_n;
  logic [ADC_DATA_W-1:0]  adc_data;
  logic                   adc_frame;
  logic                   eq_valid;
  logic [EQ_DATA_W-1:0]   eq_data;
  logic                   cfg_valid;
  logic [31:0]            cfg_data;
  logic                   cfg_ready;
  logic                   sts_valid;
  logic [31:0]            sts_data;
  logic                   sts_ready;
  logic [SCAN_CHAINS-1:0] scan_out;
  int                     unknown_count;
  int                     adc_index;

  agung_tcr dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_adc0  (clk_adc),
    .rst_adc0_n(rst_adc_n),
    .adc0_data (adc_data),
    .adc0_frame(adc_frame),
    .clk_adc1  (clk_adc),
    .rst_adc1_n(rst_adc_n),
    .adc1_data (adc_data),
    .adc1_frame(adc_frame),
    .clk_adc2  (clk_adc),
    .rst_adc2_n(rst_adc_n),
    .adc2_data (adc_data),
    .adc2_frame(adc_frame),
    .clk_adc3  (clk_adc),
    .rst_adc3_n(rst_adc_n),
    .adc3_data (adc_data),
    .adc3_frame(adc_frame),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready),
    .sts_valid (sts_valid),
    .sts_data  (sts_data),
    .sts_ready (sts_ready),
    .clk_test  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  // control outputs of the top and of every lane
  function automatic logic [47:0] controls();
    return {cfg_ready, sts_valid, eq_valid,
            dut.u_lane0.ctl_advance, dut.u_lane0.smp_valid, dut.u_lane0.lane_status, dut.u_lane0.lane_blocks,
            dut.u_lane1.ctl_advance, dut.u_lane1.smp_valid, dut.u_lane1.lane_status, dut.u_lane1.lane_blocks,
            dut.u_lane2.ctl_advance, dut.u_lane2.smp_valid, dut.u_lane2.lane_status, dut.u_lane2.lane_blocks,
            dut.u_lane3.ctl_advance, dut.u_lane3.smp_valid, dut.u_lane3.lane_status, dut.u_lane3.lane_blocks,
            1'b0};
  endfunction

  // +adc_first pulses the ADC resets while clk_core is still stopped, as at a
  // power-up where the forwarded clocks start first.
  logic core_running;

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5;
      if (core_running)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_adc = 1'b0;
    forever begin
      #1.066 clk_adc = 1'b1;
      #1.067 clk_adc = 1'b0;
    end
  end

  // a known ramp with a frame flag every 200 words
  always @(negedge clk_adc) begin
    adc_index <= adc_index + 1;
    for (int i = 0; i < ADC_SAMPLES; i++)
      adc_data[8*i +: 8] <= 8'(adc_index * 7 + i * 13);
    adc_frame <= adc_index % 200 == 5;
  end

  initial begin
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = 32'h0;
    sts_ready = 1'b1;
    adc_index = 0;
    adc_data = '0;
    adc_frame = 1'b0;
    unknown_count = 0;

    core_running = 1'b1;
    if ($test$plusargs("adc_first")) begin
      core_running = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk_adc);
      rst_adc_n = 1'b1;
      repeat (RESET_CYCLES) @(negedge clk_adc);
      core_running = 1'b1;
    end

    // +skip_reset leaves the design in its unknown start state, to see the check fail
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1'b1;
      rst_adc_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    if (!$test$plusargs("adc_first"))
      rst_adc_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(controls())) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("cycle %0d after release: unknown control output, {cfg_ready, sts_valid, eq_valid, lanes} = %b",
                 cycle + SETTLE_CYCLES, controls());
      end
    end

    if (unknown_count == 0)
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_count);
    $finish;
  end

endmodule
