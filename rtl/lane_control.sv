// Clock gates, reset synchronizers, enable synchronizer and status of one lane
module lane_control
  import tcr_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_adc,
  input  logic                     rst_adc_n,
  input  logic                     scan_en,
  input  logic [LANE_ENABLE_W-1:0] lane_enable,
  input  logic                     overflow,
  input  logic                     underflow,
  output logic                     clk_core_gated,
  output logic                     rst_core,
  output logic                     clk_adc_gated,
  output logic                     rst_adc,
  output logic                     adc_in_reset,
  output logic [LANE_STATUS_W-1:0] lane_status
);

  logic                     rst_core_early;
  logic                     rst_adc_early;
  logic [LANE_ENABLE_W-1:0] enable_q;
  logic                     adc_enable;
  logic                     adc_gate_open;
  logic                     adc_reset_seen;

  // reset synchronizers on the free-running clocks
  tcr_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .rst      (rst_core),
    .rst_early(rst_core_early)
  );

  tcr_reset_sync u_adc_reset (
    .clk      (clk_adc),
    .rst_n    (rst_adc_n),
    .rst      (rst_adc),
    .rst_early(rst_adc_early)
  );

  // enable pin register, free running
  always_ff @(posedge clk_core) begin
    enable_q <= lane_enable;
  end

  tcr_sync u_adc_enable (
    .clk     (clk_adc),
    .async_in(enable_q[EN_ADC]),
    .sync_out(adc_enable)
  );

  // The early reset crosses rather than the stretched one, because it comes straight
  // from a flop and rises one clk_adc cycle before the write pointer is cleared. The
  // synchronizer runs on the free clock, because an ADC reset also clears the FIFO's
  // read side, which must see it while the core gate is closed (in idle).
  tcr_sync #(
    .WIDTH(2)
  ) u_adc_state (
    .clk     (clk_core),
    .async_in({rst_adc_early, adc_enable}),
    .sync_out({adc_reset_seen, adc_gate_open})
  );

  assign adc_in_reset = adc_reset_seen;

  // Each gate is forced open by its domain's early reset, and the reset itself is held
  // two cycles longer, so the registers behind a closed gate still see the reset. The
  // core gate also opens for an ADC reset, for the FIFO's read side and the status.
  tcr_clock_gate u_core_gate (
    .clk        (clk_core),
    .enable     (enable_q[EN_CORE] | rst_core_early | adc_reset_seen),
    .test_enable(scan_en),
    .gated_clk  (clk_core_gated)
  );

  tcr_clock_gate u_adc_gate (
    .clk        (clk_adc),
    .enable     (adc_enable | rst_adc_early),
    .test_enable(scan_en),
    .gated_clk  (clk_adc_gated)
  );

  // status, sticky bits cleared by lane_enable[2]
  always_ff @(posedge clk_core_gated) begin
    if (rst_core) begin
      lane_status <= '0;
    end else begin
      lane_status[ST_ADC_ACK] <= adc_gate_open;
      lane_status[ST_ADC_RESET] <= adc_in_reset;
      lane_status[ST_OVERFLOW] <= overflow | (lane_status[ST_OVERFLOW] & ~enable_q[EN_CLEAR]);
      lane_status[ST_UNDERFLOW] <= underflow | (lane_status[ST_UNDERFLOW] & ~enable_q[EN_CLEAR]);
    end
  end

endmodule
