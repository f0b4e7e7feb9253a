// Gardner detector and lane output registers, ticks 5 to 7.
// The outputs of a block follow the last two of the block before, and slot i takes the
// on-time output j = 2i + 1 + q, its mid sample j - 1 and the on-time sample j - 2.
// The error is the sum of mid * (on-time - earlier on-time) over the block's slots.
module lane_ted
  import tcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   tick,
  input  logic [BLOCK_W-1:0]     samples,
  input  logic                   carry,
  input  logic                   parity,
  input  logic                   frame,
  output logic                   smp_valid,
  output logic [SMP_DATA_W-1:0]  smp_data,
  output logic [SMP_COUNT_W-1:0] smp_count,
  output logic                   smp_frame,
  output logic                   ted_valid,
  output logic [TED_W-1:0]       ted_error
);

  localparam int P = LANE_SAMPLES;
  localparam int SLOTS = ONTIME_MAX;
  localparam int DIFFERENCE_W = SAMPLE_W + 1;

  // |mid * difference| <= 128 * 255 fits 16 bits signed, so the block sum fits
  // ERROR_W bits and the port bits above it repeat its sign.
  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int ERROR_W = PRODUCT_W + $clog2(SLOTS);

  logic [SAMPLE_W-1:0]    history_q [2];
  logic [SAMPLE_W-1:0]    series [P+2];
  logic [7:5]             short_q;
  logic [6:5]             frame_q;
  logic [SAMPLE_W-1:0]    slot_sample [SLOTS];
  logic [PRODUCT_W-1:0]   slot_product [SLOTS];
  logic [ERROR_W-1:0]     error_sum;
  logic [ERROR_W-1:0]     error_q;

  // y(-1), y(0) from the previous block, then y(1) to y(P)
  assign series[0] = history_q[1];
  assign series[1] = history_q[0];

  for (genvar j = 1; j <= P; j++) begin : g_sequence
    assign series[j+1] = samples[(j-1)*SAMPLE_W+:SAMPLE_W];
  end

  // tick 5: last two outputs of the block, n = P - 1 + c
  always_ff @(posedge clk) begin
    if (rst) begin
      history_q[0] <= '0;
      history_q[1] <= '0;
    end else if (tick) begin
      history_q[0] <= carry ? series[P+1] : series[P];
      history_q[1] <= carry ? series[P] : series[P-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      short_q <= '0;
      frame_q <= '0;
    end else if (tick) begin
      short_q <= {short_q[6:5], parity && !carry};
      frame_q <= {frame_q[5], frame};
    end
  end

  // ticks 5 and 6, one slot per on-time output
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic signed [SAMPLE_W-1:0]     on_time;
    logic signed [SAMPLE_W-1:0]     mid;
    logic signed [SAMPLE_W-1:0]     earlier;
    logic                           used;
    logic signed [SAMPLE_W-1:0]     mid_q;
    logic signed [DIFFERENCE_W-1:0] difference_q;
    logic [SAMPLE_W-1:0]            on_time_q;
    logic [SAMPLE_W-1:0]            sample_q;
    logic [PRODUCT_W-1:0]           product_q;

    assign on_time = parity ? series[2*i+3] : series[2*i+2];
    assign mid = parity ? series[2*i+2] : series[2*i+1];
    assign earlier = parity ? series[2*i+1] : series[2*i];

    // only the last slot can be empty, with q = 1 and P - 1 outputs
    if (i == SLOTS - 1) begin : g_last
      assign used = !parity || carry;
    end else begin : g_inner
      assign used = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        mid_q <= '0;
        difference_q <= '0;
        on_time_q <= '0;
      end else if (tick) begin
        mid_q <= mid;
        difference_q <= used ? DIFFERENCE_W'(on_time) - DIFFERENCE_W'(earlier) : '0;
        on_time_q <= used ? on_time : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        product_q <= '0;
        sample_q <= '0;
      end else if (tick) begin
        product_q <= mid_q * difference_q;
        sample_q <= on_time_q;
      end
    end

    assign slot_sample[i] = sample_q;
    assign slot_product[i] = product_q;
  end

  // tick 7: block sum and output registers
  always_comb begin
    error_sum = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      error_sum = error_sum + ERROR_W'(signed'(slot_product[slot]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_data <= '0;
      smp_frame <= 1'b0;
      error_q <= '0;
    end else if (tick) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        smp_data[slot*SAMPLE_W+:SAMPLE_W] <= slot_sample[slot];
      end
      smp_frame <= frame_q[6];
      error_q <= error_sum;
    end
  end

  // The count takes only two values, and both valids are the same flop.
  assign smp_count = short_q[7] ? SMP_COUNT_W'(SLOTS - 1) : SMP_COUNT_W'(SLOTS);
  assign ted_error = TED_W'(signed'(error_q));
  assign ted_valid = smp_valid;

  // valid in the cycle after each tick
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= tick;
    end
  end

endmodule
