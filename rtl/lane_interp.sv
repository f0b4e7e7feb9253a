// Interpolator of one lane, ticks 0 to 4.
// In each tick the window moves on by one block, and the ctl_ values of the block popped
// in the previous tick are taken in. Tick 1 forms the first slot position, the multiples
// of the ratio and both Farrow sums for every tap base. Tick 2 finds the base and the
// 8-bit fraction of each of the P outputs and selects its sums, and each output then has
// its own filter for ticks 3 and 4.
module lane_interp
  import tcr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                tick,
  input  logic [BLOCK_W-1:0]  block,
  input  logic                block_frame,
  input  logic [PHASE_W-1:0]  ctl_phase,
  input  logic                ctl_count,
  input  logic [RATIO_W-1:0]  ctl_step,
  input  logic                ctl_parity,
  output logic [BLOCK_W-1:0]  samples,
  output logic                carry,
  output logic                parity,
  output logic                frame
);

  localparam int P = LANE_SAMPLES;
  localparam int BASES = P + 1;
  localparam int WINDOW_W = (P + 4) * SAMPLE_W;
  localparam int S2_W = SAMPLE_W + 2;
  localparam int S1_W = SAMPLE_W + 3;
  localparam int FRACTION_W = PHASE_W - 12;
  localparam int PRODUCT_W = FRACTION_W + RATIO_W;

  // Positions are kept as p >> 12, because (j - 1) * (r << 12) has no lower bits. They
  // stay below P * 2^16, and the base is then p >> 27 and mu is (p >> 19) & 255.
  localparam int POSITION_W = RATIO_W + $clog2(P);
  localparam int RAW_BASE_W = POSITION_W - 15;

  // tick 0: ctl_ registers, of which only phi >> 12 is used
  logic [FRACTION_W-1:0]     phase_q;
  logic                      count_q;
  logic [RATIO_W-1:0]        step_q;
  logic                      parity_q;

  // tick 0: window
  logic [BLOCK_W-1:0]        next_q;
  logic [BLOCK_W-1:SAMPLE_W] current_q;
  logic                      next_frame_q;
  logic                      current_frame_q;
  logic [WINDOW_W-1:0]       window;

  // tick 1
  logic [FRACTION_W-1:0]     phase_complement;
  logic [PRODUCT_W-1:0]      first_product;
  logic [RATIO_W-1:0]        first_q;
  logic [POSITION_W-1:0]     multiple [P];
  logic [BASES*S2_W-1:0]     s2_taps;
  logic [BASES*S1_W-1:0]     s1_taps;
  logic [BASES*SAMPLE_W-1:0] x0_taps;

  // block flags for ticks 1 to 4
  logic [4:1]                carry_line_q;
  logic [4:1]                parity_line_q;
  logic [4:1]                frame_line_q;

  // The ctl_ registers also load during reset, so the pin needs no reset gate and the
  // pipeline starts from the values that the top holds in reset.
  always_ff @(posedge clk) begin
    if (tick || rst) begin
      phase_q <= ctl_phase[PHASE_W-1:12];
      count_q <= ctl_count;
      step_q <= ctl_step;
      parity_q <= ctl_parity;
    end
  end

  // w[0] is the last sample of the previous block, w[1..P] the block and w[P+1..P+3]
  // the head of the block popped in this tick. The x0 registers of bases P - 1 and P
  // already hold the last window's w[P] and w[P+1], which are the new w[0] and w[1].
  always_ff @(posedge clk) begin
    if (rst) begin
      next_q <= '0;
      current_q <= '0;
      next_frame_q <= 1'b0;
      current_frame_q <= 1'b0;
    end else if (tick) begin
      next_q <= block;
      current_q <= next_q[BLOCK_W-1:SAMPLE_W];
      next_frame_q <= block_frame;
      current_frame_q <= next_frame_q;
    end
  end

  assign window = {next_q[3*SAMPLE_W-1:0], current_q, x0_taps[(P+1)*SAMPLE_W-1:(P-1)*SAMPLE_W]};

  // tick 1: (4096 - phi12) * r, written as ~phi12 * r + r to keep it one multiply-add
  assign phase_complement = ~phase_q;
  assign first_product = PRODUCT_W'(phase_complement) * PRODUCT_W'(step_q) + PRODUCT_W'(step_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= '0;
    end else if (tick) begin
      first_q <= first_product[PRODUCT_W-1:12];
    end
  end

  // tick 1: odd multiples of the ratio are registered, even ones are shifts of them
  for (genvar k = 0; k < P; k++) begin : g_multiple
    if (k == 0) begin : g_zero
      assign multiple[k] = '0;
    end else if (k % 2 == 1) begin : g_odd
      localparam int MULTIPLE_W = RATIO_W + $clog2(k);

      logic [MULTIPLE_W-1:0] multiple_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          multiple_q <= '0;
        end else if (tick) begin
          multiple_q <= MULTIPLE_W'(k) * MULTIPLE_W'(step_q);
        end
      end

      assign multiple[k] = POSITION_W'(multiple_q);
    end else begin : g_even
      assign multiple[k] = multiple[k/2] << 1;
    end
  end

  // tick 1: Farrow sums for every base b, taps w[b] to w[b+3]
  for (genvar b = 0; b < BASES; b++) begin : g_taps
    logic signed [SAMPLE_W-1:0] xm1;
    logic signed [SAMPLE_W-1:0] x0;
    logic signed [SAMPLE_W-1:0] x1;
    logic signed [SAMPLE_W-1:0] x2;
    logic [S2_W-1:0]            s2_q;
    logic [S1_W-1:0]            s1_q;
    logic [SAMPLE_W-1:0]        x0_q;

    assign xm1 = window[b*SAMPLE_W+:SAMPLE_W];
    assign x0 = window[(b+1)*SAMPLE_W+:SAMPLE_W];
    assign x1 = window[(b+2)*SAMPLE_W+:SAMPLE_W];
    assign x2 = window[(b+3)*SAMPLE_W+:SAMPLE_W];

    always_ff @(posedge clk) begin
      if (rst) begin
        s2_q <= '0;
        s1_q <= '0;
        x0_q <= '0;
      end else if (tick) begin
        s2_q <= S2_W'(xm1) - S2_W'(x0) - S2_W'(x1) + S2_W'(x2);
        s1_q <= S1_W'(3) * S1_W'(x1) - S1_W'(xm1) - S1_W'(x0) - S1_W'(x2);
        x0_q <= x0;
      end
    end

    assign s2_taps[b*S2_W+:S2_W] = s2_q;
    assign s1_taps[b*S1_W+:S1_W] = s1_q;
    assign x0_taps[b*SAMPLE_W+:SAMPLE_W] = x0_q;
  end

  // tick 2: base and fraction of each output, and the sums at its base. Output j lies
  // below 2j input samples for any ratio, so it needs only bases 0 to min(2j - 1, P).
  for (genvar j = 1; j <= P; j++) begin : g_output
    localparam int LAST_BASE = (2 * j - 1 < P) ? 2 * j - 1 : P;

    logic [POSITION_W-1:0] position;
    logic [RAW_BASE_W-1:0] raw_base;
    logic [LAST_BASE:0]    select;
    logic [S2_W-1:0]       s2;
    logic [S1_W-1:0]       s1;
    logic [SAMPLE_W-1:0]   x0;
    logic [S2_W-1:0]       s2_q;
    logic [S1_W-1:0]       s1_q;
    logic [SAMPLE_W-1:0]   x0_q;
    logic [MU_W-1:0]       mu_q;

    assign position = POSITION_W'(first_q) + multiple[j-1];
    assign raw_base = position[POSITION_W-1:15];

    // one-hot base, clamped to P
    for (genvar b = 0; b <= LAST_BASE; b++) begin : g_select
      if (b == P) begin : g_clamp
        assign select[b] = raw_base >= RAW_BASE_W'(P);
      end else begin : g_plain
        assign select[b] = raw_base == RAW_BASE_W'(b);
      end
    end

    always_comb begin
      s2 = '0;
      s1 = '0;
      x0 = '0;
      for (int b = 0; b <= LAST_BASE; b++) begin
        s2 = s2 | (s2_taps[b*S2_W+:S2_W] & {S2_W{select[b]}});
        s1 = s1 | (s1_taps[b*S1_W+:S1_W] & {S1_W{select[b]}});
        x0 = x0 | (x0_taps[b*SAMPLE_W+:SAMPLE_W] & {SAMPLE_W{select[b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s2_q <= '0;
        s1_q <= '0;
        x0_q <= '0;
        mu_q <= '0;
      end else if (tick) begin
        s2_q <= s2;
        s1_q <= s1;
        x0_q <= x0;
        mu_q <= position[14:7];
      end
    end

    lane_farrow #(
      .S2_W(S2_W),
      .S1_W(S1_W)
    ) u_farrow (
      .clk   (clk),
      .rst   (rst),
      .tick  (tick),
      .s2    (s2_q),
      .s1    (s1_q),
      .x0    (x0_q),
      .mu    (mu_q),
      .sample(samples[(j-1)*SAMPLE_W+:SAMPLE_W])
    );
  end

  // block flags
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_line_q <= '0;
      parity_line_q <= '0;
      frame_line_q <= '0;
    end else if (tick) begin
      carry_line_q <= {carry_line_q[3:1], count_q};
      parity_line_q <= {parity_line_q[3:1], parity_q};
      frame_line_q <= {frame_line_q[3:1], current_frame_q};
    end
  end

  assign carry = carry_line_q[4];
  assign parity = parity_line_q[4];
  assign frame = frame_line_q[4];

endmodule
