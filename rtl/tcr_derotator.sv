// Derotates every symbol of a word by the phase estimate and rounds it to 7 bits.
// The phase loop starts at the input register. The estimator takes its taps
// there and advances in the cycles in which the register holds a word, and the
// coefficient register loads only in those cycles too, so word n meets the
// estimate of word n - 13 whatever the gaps between words.
module tcr_derotator
  import tcr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          epoch_start,
  input  logic                          word_valid,
  input  logic [16*LANE_SAMPLES-1:0]    word_data,
  input  logic signed [COEF_W-1:0]      table_cos,
  input  logic signed [COEF_W-1:0]      table_sin,
  output logic                          advance,
  output logic [15:0]                   tap_x,
  output logic [15:0]                   tap_y,
  output logic                          out_valid,
  output logic [EQ_DATA_W-1:0]          out_data
);

  localparam int SUM_W = 8 + COEF_W + 1;
  localparam int KEEP_W = SUM_W - 10;
  localparam logic signed [COEF_W-1:0] COS_START = 511;
  localparam logic signed [SUM_W-1:0] ROUND = 512;
  localparam logic signed [KEEP_W-1:0] OUT_MAX = 63;
  localparam logic signed [KEEP_W-1:0] OUT_MIN = -64;

  // Input register
  logic                         in_valid_q;
  logic [16*LANE_SAMPLES-1:0]   in_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      in_data_q <= word_data;
  end

  assign advance = in_valid_q;
  assign tap_x = in_data_q[15:0];
  assign tap_y = in_data_q[16*POL_SYMBOLS +: 16];

  // Coefficient register
  logic signed [COEF_W-1:0] cos_q;
  logic signed [COEF_W-1:0] sin_q;

  always_ff @(posedge clk) begin
    if (rst || epoch_start) begin
      cos_q <= COS_START;
      sin_q <= '0;
    end else if (in_valid_q) begin
      cos_q <= table_cos;
      sin_q <= table_sin;
    end
  end

  // Products with rounding
  // Both products of a component and the rounding constant go into one adder
  // tree, and only the bits above the rounding point are kept.
  logic [LANE_SAMPLES-1:0][KEEP_W-1:0] i_round;
  logic [LANE_SAMPLES-1:0][KEEP_W-1:0] q_round;

  always_comb begin
    for (int k = 0; k < LANE_SAMPLES; k++) begin
      logic signed [7:0]       i_sym;
      logic signed [7:0]       q_sym;
      logic signed [SUM_W-1:0] i_sum;
      logic signed [SUM_W-1:0] q_sum;
      i_sym = in_data_q[16*k + 8 +: 8];
      q_sym = in_data_q[16*k +: 8];
      i_sum = i_sym * cos_q + q_sym * sin_q + ROUND;
      q_sum = q_sym * cos_q - i_sym * sin_q + ROUND;
      i_round[k] = i_sum[SUM_W-1:10];
      q_round[k] = q_sum[SUM_W-1:10];
    end
  end

  logic                                product_valid_q;
  logic [LANE_SAMPLES-1:0][KEEP_W-1:0] i_round_q;
  logic [LANE_SAMPLES-1:0][KEEP_W-1:0] q_round_q;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid_q <= 1'b0;
    else
      product_valid_q <= in_valid_q;
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      i_round_q <= i_round;
      q_round_q <= q_round;
    end
  end

  // Saturation to 7 bits
  function automatic logic [OUT_W-1:0] saturate(logic signed [KEEP_W-1:0] value);
    if (value > OUT_MAX)
      return OUT_MAX[OUT_W-1:0];
    else if (value < OUT_MIN)
      return OUT_MIN[OUT_W-1:0];
    else
      return value[OUT_W-1:0];
  endfunction

  assign out_valid = product_valid_q;

  always_comb begin
    for (int k = 0; k < LANE_SAMPLES; k++)
      out_data[14*k +: 14] = {saturate(i_round_q[k]), saturate(q_round_q[k])};
  end

endmodule
