// Common part of the timing loop: four-lane sum, PI filter, drift trackers, ratio and NCO.
// Every register advances only in the common tick of align and track, and all of them sit at
// their start values during acquisition (zero, with the steps at NOM_STEP and the ratio at
// NOM_RATIO), so the copies taken on entering align see a clean pipeline.
module tcr_loop_filter
  import tcr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          clear,          // acquisition
  input  logic                          tick,           // common tick in align and track
  input  logic                          seed,           // the next tick restarts the NCO from zero
  input  logic                          drift_enable,   // the block in tick 11 is m0 + DRIFT_HOLD or later

  input  logic [3:0][TED_W-1:0]         lane_error,     // tick 8 registers, zero up to block m0

  input  logic [PHASE_W-1:0]            nom_step,       // live values, loaded while clear
  input  logic [RATIO_W-1:0]            nom_ratio,
  input  logic [PHASE_W-1:0]            step_copy,      // f
  input  logic [RATIO_W-1:0]            ratio_copy,     // r0
  input  logic signed [15:0]            slope_copy,
  input  logic signed [7:0]             kp_copy,
  input  logic signed [7:0]             ki_copy,
  input  logic signed [7:0]             kd_copy,

  output logic [3:0][PHASE_W-1:0]       lane_step,      // f + u + dl, tick 11
  output logic [RATIO_W-1:0]            ratio,          // r of the block that the next tick writes
  output logic [PHASE_W-1:0]            nco_phase,
  output logic                          nco_carry
);

  localparam int SUM_W = TED_W + 2;
  localparam int DEV_W = TED_W + 1;
  localparam int LIMIT_W = 21;
  localparam int PROD_W = SUM_W + 8;
  localparam int IINC_W = PROD_W - KI_SHIFT;
  localparam int RATE_W = LIMIT_W + 16 - 24;
  localparam logic signed [LIMIT_W-1:0] LIMIT_HIGH = LIMIT_W'(LOOP_LIMIT - 1);
  localparam logic signed [LIMIT_W-1:0] LIMIT_LOW = -LIMIT_W'(LOOP_LIMIT);

  // tick 9: sum and deviations from the mean
  logic signed [SUM_W-1:0]              error_sum;
  logic signed [3:0][DEV_W-1:0]         deviation;
  logic signed [SUM_W-1:0]              sum_q;
  logic signed [3:0][DEV_W-1:0]         deviation_q;

  always_comb begin
    error_sum = '0;
    for (int l = 0; l < 4; l++)
      error_sum = error_sum + SUM_W'($signed(lane_error[l]));
  end

  // el - (E >> 2) is floor((4 el - E + 3) / 4), which needs no sum first
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [DEV_W+1:0] scaled;
      scaled = 3 * (DEV_W+2)'($signed(lane_error[l])) + (DEV_W+2)'(3);
      for (int o = 0; o < 4; o++)
        if (o != l)
          scaled = scaled - (DEV_W+2)'($signed(lane_error[o]));
      deviation[l] = DEV_W'(scaled >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sum_q <= '0;
      deviation_q <= '0;
    end else if (tick) begin
      sum_q <= error_sum;
      deviation_q <= deviation;
    end
  end

  // tick 10: gains
  function automatic logic signed [LIMIT_W-1:0] saturate(input logic signed [PROD_W-1:0] value);
    if (value > PROD_W'(LIMIT_HIGH))
      return LIMIT_HIGH;
    else if (value < PROD_W'(LIMIT_LOW))
      return LIMIT_LOW;
    else
      return LIMIT_W'(value);
  endfunction

  logic signed [PROD_W-1:0]             p_product;
  logic signed [PROD_W-1:0]             i_product;
  logic signed [3:0][PROD_W-1:0]        d_product;
  logic signed [LIMIT_W-1:0]            p_term_q;
  logic signed [IINC_W-1:0]             i_inc_q;
  logic signed [3:0][LIMIT_W-1:0]       drift_q;

  assign p_product = PROD_W'(kp_copy) * PROD_W'(sum_q);
  assign i_product = PROD_W'(ki_copy) * PROD_W'(sum_q);

  always_comb begin
    for (int l = 0; l < 4; l++)
      d_product[l] = PROD_W'(kd_copy) * PROD_W'($signed(deviation_q[l]));
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      p_term_q <= '0;
      i_inc_q <= '0;
      drift_q <= '0;
    end else if (tick) begin
      p_term_q <= saturate(p_product >>> KP_SHIFT);
      i_inc_q <= IINC_W'(i_product >>> KI_SHIFT);
      for (int l = 0; l < 4; l++)
        drift_q[l] <= saturate($signed(d_product[l]) >>> KD_SHIFT);
    end
  end

  // tick 11: integrator, loop output and steps
  logic signed [LIMIT_W-1:0]            integral_q;
  logic signed [LIMIT_W:0]              integral_sum;
  logic signed [LIMIT_W-1:0]            integral_next;
  logic signed [LIMIT_W+1:0]            output_sum;
  logic signed [LIMIT_W-1:0]            loop_output;
  logic                                 integral_high;
  logic                                 integral_low;
  logic [PHASE_W-1:0]                   step0_q;

  assign integral_sum = (LIMIT_W+1)'(integral_q) + (LIMIT_W+1)'(i_inc_q);
  assign integral_high = integral_sum > (LIMIT_W+1)'(LIMIT_HIGH);
  assign integral_low = integral_sum < (LIMIT_W+1)'(LIMIT_LOW);
  assign integral_next = integral_high ? LIMIT_HIGH : integral_low ? LIMIT_LOW : LIMIT_W'(integral_sum);

  // pterm + sat(I + iinc) is formed from I + iinc directly so that both sums run side by side
  assign output_sum = (LIMIT_W+2)'(p_term_q) + (LIMIT_W+2)'(integral_sum);

  always_comb begin
    if (integral_high)
      loop_output = (p_term_q < 0) ? p_term_q + LIMIT_HIGH : LIMIT_HIGH;
    else if (integral_low)
      loop_output = (p_term_q >= 0) ? p_term_q + LIMIT_LOW : LIMIT_LOW;
    else if (output_sum > (LIMIT_W+2)'(LIMIT_HIGH))
      loop_output = LIMIT_HIGH;
    else if (output_sum < (LIMIT_W+2)'(LIMIT_LOW))
      loop_output = LIMIT_LOW;
    else
      loop_output = LIMIT_W'(output_sum);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      integral_q <= '0;
      step0_q <= nom_step;
      lane_step <= {4{nom_step}};
    end else if (tick) begin
      integral_q <= integral_next;
      step0_q <= step_copy + PHASE_W'(loop_output);
      for (int l = 0; l < 4; l++)
        lane_step[l] <= step_copy + PHASE_W'(loop_output) + (drift_enable ? PHASE_W'($signed(drift_q[l])) : '0);
    end
  end

  // ratio: r(m) = r0 + ((I(m-16) * slope) >> 24), two ticks after the product
  logic signed [LIMIT_W+15:0]           rate_product;
  logic signed [RATE_W-1:0]             rate_q;
  logic signed [RATE_W-1:0]             rate_delay_q;
  logic [RATIO_W-1:0]                   ratio_q;

  assign rate_product = (LIMIT_W+16)'(integral_q) * (LIMIT_W+16)'(slope_copy);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rate_q <= '0;
      rate_delay_q <= '0;
      ratio_q <= nom_ratio;
    end else if (tick) begin
      rate_q <= RATE_W'(rate_product >>> 24);
      rate_delay_q <= rate_q;
      ratio_q <= ratio_copy + RATIO_W'(rate_delay_q);
    end
  end

  assign ratio = ratio_q;

  // NCO, tick 12
  logic [PHASE_W:0] nco_sum;
  logic [PHASE_W-1:0] nco_q;
  logic nco_carry_q;

  assign nco_sum = {1'b0, seed ? PHASE_W'(0) : nco_q} + {1'b0, step0_q};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      nco_q <= '0;
      nco_carry_q <= 1'b0;
    end else if (tick) begin
      nco_q <= nco_sum[PHASE_W-1:0];
      nco_carry_q <= nco_sum[PHASE_W];
    end
  end

  assign nco_phase = nco_q;
  assign nco_carry = nco_carry_q;

endmodule
