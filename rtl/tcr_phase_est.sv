// Fourth-power carrier phase estimator over both polarizations.
// Symbol 0 of X and of Y of every word is raised to the fourth power, summed
// over a window of 16 words and turned into an angle by a CORDIC at two
// iterations a stage, then divided by four, unwrapped and looked up in the
// sine and cosine table. Every register advances only in a cycle in which a
// word enters the derotator, so the 13-word loop delay holds through any gap.
module tcr_phase_est
  import tcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      epoch_start,
  input  logic                      advance,
  input  logic [15:0]               tap_x,
  input  logic [15:0]               tap_y,
  output logic signed [COEF_W-1:0]  table_cos,
  output logic signed [COEF_W-1:0]  table_sin
);

  `include "tcr_phase_table.svh"

  localparam int CORDIC_W = 18;
  localparam int PAIRS = CORDIC_STAGES / 2;
  localparam int LAST_SHIFT = CORDIC_STAGES - 2;
  localparam int SUM_C_W = 24;
  localparam int SUM_D_W = 22;
  localparam int WINDOW_C_W = SUM_C_W + 5;
  localparam int WINDOW_D_W = SUM_D_W + 4;
  localparam int FILL_W = $clog2(PAIRS + 5);
  localparam logic [FILL_W-1:0] FILL_DEPTH = FILL_W'(PAIRS + 4);

  // The arithmetic is 18 bits wide, but y never leaves -32768 to 32768, so
  // the registers keep it in 17.
  typedef struct packed {
    logic signed [CORDIC_W-1:0] x;
    logic signed [CORDIC_W-2:0] y;
  } vector_t;

  typedef logic [ANGLE_W-1:0] early_table_t [0:31];

  function automatic vector_t rotate(vector_t v, int shift);
    logic signed [CORDIC_W-1:0] y;
    logic signed [CORDIC_W-1:0] y_next;
    vector_t                    r;
    y = CORDIC_W'(v.y);
    if (!y[CORDIC_W-1]) begin
      r.x = v.x + (y >>> shift);
      y_next = y - (v.x >>> shift);
    end else begin
      r.x = v.x - (y >>> shift);
      y_next = y + (v.x >>> shift);
    end
    r.y = y_next[CORDIC_W-2:0];
    return r;
  endfunction

  function automatic logic [ANGLE_W-1:0] turn(logic [ANGLE_W-1:0] z, logic up, int i);
    return up ? z + CORDIC_ANGLE[i] : z - CORDIC_ANGLE[i];
  endfunction

  // angle after the first four iterations, by {turns 3..0, flip}
  function automatic early_table_t early_table();
    early_table_t angles;
    for (int k = 0; k < 32; k++) begin
      angles[k] = {k[0], {(ANGLE_W - 1){1'b0}}};
      for (int i = 0; i < 4; i++)
        angles[k] = turn(angles[k], k[i + 1], i);
    end
    return angles;
  endfunction

  localparam early_table_t EARLY_ANGLE = early_table();

  logic clear;

  assign clear = rst | epoch_start;

  // Squares
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [7:0]  y_i;
  logic signed [7:0]  y_q;
  logic signed [16:0] x_a;
  logic signed [16:0] x_b;
  logic signed [16:0] y_a;
  logic signed [16:0] y_b;
  logic signed [11:0] x_a4_q;
  logic signed [12:0] x_b4_q;
  logic signed [11:0] y_a4_q;
  logic signed [12:0] y_b4_q;

  assign x_i = tap_x[15:8];
  assign x_q = tap_x[7:0];
  assign y_i = tap_y[15:8];
  assign y_q = tap_y[7:0];

  assign x_a = x_i * x_i - x_q * x_q;
  assign x_b = 17'sd2 * x_i * x_q;
  assign y_a = y_i * y_i - y_q * y_q;
  assign y_b = 17'sd2 * y_i * y_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      x_a4_q <= '0;
      x_b4_q <= '0;
      y_a4_q <= '0;
      y_b4_q <= '0;
    end else if (advance) begin
      x_a4_q <= 12'(x_a >>> 4);
      x_b4_q <= 13'(x_b >>> 4);
      y_a4_q <= 12'(y_a >>> 4);
      y_b4_q <= 13'(y_b >>> 4);
    end
  end

  // Fourth power
  // We keep a4 * b4, which is half of d, and the window output makes up for
  // it with a shift of 7 instead of 8.
  logic signed [22:0] x_c_q;
  logic signed [20:0] x_h_q;
  logic signed [22:0] y_c_q;
  logic signed [20:0] y_h_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      x_c_q <= '0;
      x_h_q <= '0;
      y_c_q <= '0;
      y_h_q <= '0;
    end else if (advance) begin
      x_c_q <= x_a4_q * x_a4_q - x_b4_q * x_b4_q;
      x_h_q <= x_a4_q * x_b4_q;
      y_c_q <= y_a4_q * y_a4_q - y_b4_q * y_b4_q;
      y_h_q <= y_a4_q * y_b4_q;
    end
  end

  // Sum of both polarizations
  logic signed [SUM_C_W-1:0] sum_c_q;
  logic signed [SUM_D_W-1:0] sum_d_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_c_q <= '0;
      sum_d_q <= '0;
    end else if (advance) begin
      sum_c_q <= SUM_C_W'(x_c_q) + SUM_C_W'(y_c_q);
      sum_d_q <= SUM_D_W'(x_h_q) + SUM_D_W'(y_h_q);
    end
  end

  // Window sum
  // The window holds the negated sums, which removes the pi of the fourth
  // power without a negation after the adder.
  logic [WINDOW_WORDS-1:0][SUM_C_W-1:0] history_c_q;
  logic [WINDOW_WORDS-1:0][SUM_D_W-1:0] history_d_q;
  logic signed [WINDOW_C_W-1:0]         window_c_q;
  logic signed [WINDOW_D_W-1:0]         window_d_q;
  logic signed [WINDOW_C_W-1:0]         window_c;
  logic signed [WINDOW_D_W-1:0]         window_d;
  logic signed [SUM_C_W-1:0]            oldest_c;
  logic signed [SUM_D_W-1:0]            oldest_d;

  assign oldest_c = history_c_q[WINDOW_WORDS-1];
  assign oldest_d = history_d_q[WINDOW_WORDS-1];
  assign window_c = window_c_q - WINDOW_C_W'(sum_c_q) + WINDOW_C_W'(oldest_c);
  assign window_d = window_d_q - WINDOW_D_W'(sum_d_q) + WINDOW_D_W'(oldest_d);

  always_ff @(posedge clk) begin
    if (clear) begin
      history_c_q <= '0;
      history_d_q <= '0;
      window_c_q <= '0;
      window_d_q <= '0;
    end else if (advance) begin
      history_c_q <= {history_c_q[WINDOW_WORDS-2:0], sum_c_q};
      history_d_q <= {history_d_q[WINDOW_WORDS-2:0], sum_d_q};
      window_c_q <= window_c;
      window_d_q <= window_d;
    end
  end

  // Saturation and pre-rotation
  localparam logic signed [WINDOW_C_W-1:0] START_MAX = 32767;
  localparam logic signed [WINDOW_C_W-1:0] START_MIN = -32768;

  function automatic logic signed [15:0] saturate16(logic signed [WINDOW_C_W-1:0] value);
    if (value > START_MAX)
      return START_MAX[15:0];
    else if (value < START_MIN)
      return START_MIN[15:0];
    else
      return value[15:0];
  endfunction

  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic               flip;
  logic signed [16:0] wide_x;
  logic signed [16:0] wide_y;
  logic [15:0]        start_x_q;
  logic signed [16:0] start_y_q;

  assign start_x = saturate16(window_c >>> 8);
  assign start_y = saturate16(WINDOW_C_W'(window_d >>> 7));
  assign flip = start_x[15];
  assign wide_x = 17'(start_x);
  assign wide_y = 17'(start_y);

  // After the flip x is at most 32768, which fits 16 bits unsigned. The flip
  // itself is the sign of the window register, which holds the same word.
  always_ff @(posedge clk) begin
    if (clear) begin
      start_x_q <= '0;
      start_y_q <= '0;
    end else if (advance) begin
      start_x_q <= flip ? 16'(-wide_x) : 16'(wide_x);
      start_y_q <= flip ? -wide_y : wide_y;
    end
  end

  // CORDIC vectoring, first two stages
  // These stages keep their turns as bits, because the angle after four
  // iterations takes only 32 values, and the third stage looks it up.
  vector_t    start_vector;
  vector_t    vector_q [0:PAIRS-3];
  vector_t    first_mid;
  vector_t    first_end;
  vector_t    second_mid;
  vector_t    second_end;
  logic [2:0] first_turns_q;
  logic [4:0] second_turns_q;

  assign start_vector.x = CORDIC_W'(start_x_q);
  assign start_vector.y = start_y_q;
  assign first_mid = rotate(start_vector, 0);
  assign first_end = rotate(first_mid, 1);
  assign second_mid = rotate(vector_q[0], 2);
  assign second_end = rotate(second_mid, 3);

  always_ff @(posedge clk) begin
    if (clear) begin
      vector_q[0] <= '0;
      vector_q[1] <= '0;
      first_turns_q <= '0;
      second_turns_q <= '0;
    end else if (advance) begin
      vector_q[0] <= first_end;
      vector_q[1] <= second_end;
      first_turns_q <= {~first_mid.y[CORDIC_W-2], ~start_vector.y[CORDIC_W-2], window_c_q[WINDOW_C_W-1]};
      second_turns_q <= {~second_mid.y[CORDIC_W-2], ~vector_q[0].y[CORDIC_W-2], first_turns_q};
    end
  end

  // CORDIC vectoring, middle stages
  logic [ANGLE_W-1:0]               angle_q [2:PAIRS-2];
  logic [CORDIC_W-LAST_SHIFT-1:0]   last_x_q;
  logic signed [CORDIC_W-2:0]       last_y_q;

  for (genvar p = 2; p <= PAIRS - 2; p++) begin : g_pair
    vector_t            mid;
    vector_t            next;
    logic [ANGLE_W-1:0] angle_in;
    logic [ANGLE_W-1:0] angle_out;

    if (p == 2) begin : g_lookup
      assign angle_in = EARLY_ANGLE[second_turns_q];
    end else begin : g_chain
      assign angle_in = angle_q[p - 1];
    end

    assign mid = rotate(vector_q[p - 1], 2*p);
    assign next = rotate(mid, 2*p + 1);
    assign angle_out = turn(turn(angle_in, ~vector_q[p - 1].y[CORDIC_W-2], 2*p), ~mid.y[CORDIC_W-2], 2*p + 1);

    always_ff @(posedge clk) begin
      if (clear)
        angle_q[p] <= '0;
      else if (advance)
        angle_q[p] <= angle_out;
    end

    // The last stage needs only the sign of its first y, so it takes x from
    // bit LAST_SHIFT up.
    if (p < PAIRS - 2) begin : g_vector
      always_ff @(posedge clk) begin
        if (clear)
          vector_q[p] <= '0;
        else if (advance)
          vector_q[p] <= next;
      end
    end else begin : g_last_vector
      always_ff @(posedge clk) begin
        if (clear) begin
          last_x_q <= '0;
          last_y_q <= '0;
        end else if (advance) begin
          last_x_q <= next.x[CORDIC_W-1:LAST_SHIFT];
          last_y_q <= next.y;
        end
      end
    end
  end

  // CORDIC vectoring, last stage
  logic signed [CORDIC_W-1:0] last_step;
  logic signed [CORDIC_W-1:0] last_mid_y;
  logic [ANGLE_W-1:0]         last_angle;
  logic [13:0]                quarter_q;

  assign last_step = CORDIC_W'(last_x_q);
  assign last_mid_y = last_y_q[CORDIC_W-2] ? CORDIC_W'(last_y_q) + last_step : CORDIC_W'(last_y_q) - last_step;
  assign last_angle = turn(turn(angle_q[PAIRS-2], ~last_y_q[CORDIC_W-2], LAST_SHIFT),
                           ~last_mid_y[CORDIC_W-1], LAST_SHIFT + 1);

  always_ff @(posedge clk) begin
    if (clear)
      quarter_q <= '0;
    else if (advance)
      quarter_q <= last_angle[ANGLE_W-1:2];
  end

  // Unwrap
  // The pipeline starts from zeros, which are no word, so Theta holds its start
  // value until the first word of the epoch leaves the CORDIC.
  logic [FILL_W-1:0]  fill_q;
  logic [ANGLE_W-1:0] theta_q;
  logic [13:0]        step;

  assign step = quarter_q - theta_q[13:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_q <= '0;
      theta_q <= '0;
    end else if (advance) begin
      if (fill_q != FILL_DEPTH)
        fill_q <= fill_q + 1'b1;
      else
        theta_q <= theta_q + {{2{step[13]}}, step};
    end
  end

  // Sine and cosine table
  always_ff @(posedge clk) begin
    if (clear) begin
      table_cos <= PHASE_COS[0];
      table_sin <= PHASE_SIN[0];
    end else if (advance) begin
      table_cos <= PHASE_COS[theta_q[ANGLE_W-1:8]];
      table_sin <= PHASE_SIN[theta_q[ANGLE_W-1:8]];
    end
  end

endmodule
