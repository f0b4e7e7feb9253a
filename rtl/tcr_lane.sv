// Lane partition: ADC capture, FIFO, interpolator and Gardner detector
module tcr_lane
  import tcr_pkg::*;
(
  input  logic                     clk_adc,
  input  logic                     rst_adc_n,
  input  logic [ADC_DATA_W-1:0]    adc_data,
  input  logic                     adc_frame,
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     ctl_advance,
  input  logic [PHASE_W-1:0]       ctl_phase,
  input  logic                     ctl_count,
  input  logic [RATIO_W-1:0]       ctl_step,
  input  logic                     ctl_parity,
  output logic                     smp_valid,
  output logic [SMP_DATA_W-1:0]    smp_data,
  output logic [SMP_COUNT_W-1:0]   smp_count,
  output logic                     smp_frame,
  output logic                     ted_valid,
  output logic [TED_W-1:0]         ted_error,
  output logic [LANE_BLOCKS_W-1:0] lane_blocks,
  input  logic [LANE_ENABLE_W-1:0] lane_enable,
  output logic [LANE_STATUS_W-1:0] lane_status,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

  logic               clk_core_gated;
  logic               rst_core;
  logic               clk_adc_gated;
  logic               rst_adc;
  logic               adc_in_reset;
  logic               overflow;
  logic               underflow;
  logic               tick;
  logic [BLOCK_W-1:0] block;
  logic               block_frame;
  logic [BLOCK_W-1:0] samples;
  logic               carry;
  logic               parity;
  logic               frame;

  // The chains are stitched in layout, and test_mode only selects clocks in the top.
  assign scan_out = '0;

  lane_control u_control (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .scan_en       (scan_en),
    .lane_enable   (lane_enable),
    .overflow      (overflow),
    .underflow     (underflow),
    .clk_core_gated(clk_core_gated),
    .rst_core      (rst_core),
    .clk_adc_gated (clk_adc_gated),
    .rst_adc       (rst_adc),
    .adc_in_reset  (adc_in_reset),
    .lane_status   (lane_status)
  );

  lane_capture u_capture (
    .clk_adc     (clk_adc_gated),
    .rst_adc     (rst_adc),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .clk_core    (clk_core_gated),
    .rst_core    (rst_core),
    .adc_in_reset(adc_in_reset),
    .ctl_advance (ctl_advance),
    .tick        (tick),
    .block       (block),
    .block_frame (block_frame),
    .lane_blocks (lane_blocks),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  lane_interp u_interp (
    .clk        (clk_core_gated),
    .rst        (rst_core),
    .tick       (tick),
    .block      (block),
    .block_frame(block_frame),
    .ctl_phase  (ctl_phase),
    .ctl_count  (ctl_count),
    .ctl_step   (ctl_step),
    .ctl_parity (ctl_parity),
    .samples    (samples),
    .carry      (carry),
    .parity     (parity),
    .frame      (frame)
  );

  lane_ted u_ted (
    .clk      (clk_core_gated),
    .rst      (rst_core),
    .tick     (tick),
    .samples  (samples),
    .carry    (carry),
    .parity   (parity),
    .frame    (frame),
    .smp_valid(smp_valid),
    .smp_data (smp_data),
    .smp_count(smp_count),
    .smp_frame(smp_frame),
    .ted_valid(ted_valid),
    .ted_error(ted_error)
  );

endmodule
