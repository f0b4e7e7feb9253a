// Acquisition and seeding of the timing loop.
// In acquisition every lane counts the blocks since its last frame marker. When all four have
// shown a marker and the counts lie within SKEW_LIMIT_BLOCKS, the loop asks for lock-step
// (align), measures dB against the lane with the smallest count once the last lone ticks have
// passed, and forms the seeds with a shift-and-add multiply. The tick in which the reference
// lane captures its block N_START - 10 seeds the accumulators, and the next one writes block m0.
module tcr_acquisition
  import tcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [1:0]                      sched_mode,
  input  logic                            restart,
  input  logic [3:0]                      tick,
  input  logic [3:0]                      smp_frame,      // lane port, taken in the lane's tick
  input  logic [3:0][LANE_STATUS_W-1:0]   lane_status,
  input  logic                            ring_overflow,
  input  logic [PHASE_W-1:0]              step_copy,      // f for the seeds
  input  logic [15:0]                     drift_hold_copy,

  output logic                            acquire,
  output logic                            align,
  output logic                            track,
  output logic                            config_load,    // entering align: copy the configuration
  output logic                            common_tick,    // tick of all four lanes in align and track
  output logic                            seed,
  output logic                            epoch_start,
  output logic                            error_enable,
  output logic                            take_enable,
  output logic                            drift_enable,

  output logic [3:0][PHASE_W-1:0]         seed_phase,
  output logic [3:0]                      seed_parity,
  output logic [3:0][SYMBOL_INDEX_W-1:0]  sfirst,

  output logic [3:0]                      markers_seen,
  output logic [3:0][MARK_COUNT_W-1:0]    skew_blocks,
  output logic [15:0]                     acquisitions,
  output logic                            loss_of_frame,
  output logic                            status_clear
);

  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam int DB_W = $clog2(SKEW_LIMIT_BLOCKS + 1);
  localparam logic [MARK_COUNT_W-1:0] MARK_MAX = '1;
  localparam logic [MARK_COUNT_W-1:0] SEED_MARK = MARK_COUNT_W'(N_START - 11);
  localparam logic signed [MARK_COUNT_W:0] SKEW_HIGH = (MARK_COUNT_W+1)'(SKEW_LIMIT_BLOCKS);
  localparam logic signed [MARK_COUNT_W:0] SKEW_LOW = -SKEW_HIGH;

  typedef enum logic [1:0] {
    ACQUIRE = 2'd0,
    ALIGN   = 2'd1,
    TRACK   = 2'd2
  } loop_state_t;

  loop_state_t state_q;

  // lane status and faults
  logic [3:0][3:1] status_q;
  logic            lane_fault;
  logic            sticky_seen;

  always_ff @(posedge clk) begin
    if (rst)
      status_q <= '0;
    else
      for (int l = 0; l < 4; l++)
        status_q[l] <= lane_status[l][3:1];
  end

  always_comb begin
    lane_fault = 1'b0;
    sticky_seen = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_fault = lane_fault | (|status_q[l]);
      sticky_seen = sticky_seen | status_q[l][ST_OVERFLOW] | status_q[l][ST_UNDERFLOW];
    end
  end

  logic run_mode;
  logic armed;
  logic leave;
  logic fault_exit;

  assign run_mode = sched_mode == MODE_RUN;
  assign armed = state_q == ACQUIRE && run_mode && !lane_fault && !restart;
  assign common_tick = &tick;

  // marker counts
  logic [3:0][MARK_COUNT_W-1:0] marks_q;
  logic [3:0]                   seen_q;

  logic [3:0]                   at_seed_q;

  // at_seed_q[l] is marks_q[l] == SEED_MARK, kept as a register to keep the compare off the adders
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst) begin
        marks_q[l] <= MARK_MAX;
        at_seed_q[l] <= 1'b0;
      end else if (tick[l]) begin
        marks_q[l] <= smp_frame[l] ? '0 : (marks_q[l] == MARK_MAX) ? MARK_MAX : marks_q[l] + 1'b1;
        at_seed_q[l] <= !smp_frame[l] && marks_q[l] == SEED_MARK - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || leave)
      seen_q <= '0;
    else if (state_q == ACQUIRE && !armed)
      seen_q <= '0;
    else if (armed)
      seen_q <= seen_q | (tick & smp_frame);
  end

  // pairwise distances, one subtraction per pair
  logic [5:0] pair_near;
  logic [5:0] pair_order;
  logic [5:0] order_q;
  logic       ready_q;

  always_comb begin
    int p;
    p = 0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        logic signed [MARK_COUNT_W:0] distance;
        distance = $signed({1'b0, marks_q[i]}) - $signed({1'b0, marks_q[j]});
        pair_near[p] = distance <= SKEW_HIGH && distance >= SKEW_LOW;
        pair_order[p] = distance <= 0;
        p++;
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      order_q <= '0;
    end else begin
      ready_q <= armed && (&seen_q) && (&pair_near);
      order_q <= pair_order;
    end
  end

  logic acquired;

  assign acquired = armed && ready_q && (&seen_q);
  assign config_load = acquired;

  // reference lane from the pair order: smallest count, lowest index on ties
  logic [3:0] reference_hot;

  always_comb begin
    int p;
    logic [3:0][3:0] le;
    p = 0;
    le = '0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        le[i][j] = order_q[p];
        p++;
      end
    for (int i = 0; i < 4; i++) begin
      reference_hot[i] = 1'b1;
      for (int j = 0; j < 4; j++)
        if (j < i)
          reference_hot[i] = reference_hot[i] & ~le[j][i];
        else if (j > i)
          reference_hot[i] = reference_hot[i] & le[i][j];
    end
  end

  // align sequence: settle, order, measure, multiply, seeds
  localparam int ALIGN_COUNT_W = $clog2(DB_W + 8);
  localparam int SETTLE_AT = 2;
  localparam int MEASURE_AT = SETTLE_AT + 1;
  localparam int LOAD_AT = MEASURE_AT + 1;
  localparam int FINISH_AT = LOAD_AT + DB_W + 1;
  localparam int READY_AT = FINISH_AT + 1;

  logic [ALIGN_COUNT_W-1:0] align_count_q;
  logic                     measure_now;
  logic                     load_now;
  logic                     multiply_now;
  logic                     finish_now;

  always_ff @(posedge clk) begin
    if (rst || state_q != ALIGN)
      align_count_q <= '0;
    else if (align_count_q != ALIGN_COUNT_W'(READY_AT))
      align_count_q <= align_count_q + 1'b1;
  end

  // Lone ticks decided before lock-step still land for two cycles, so the order register is
  // read only after SETTLE_AT, when every lane has counted up to the same tick.
  assign measure_now = state_q == ALIGN && align_count_q == ALIGN_COUNT_W'(MEASURE_AT);
  assign load_now = state_q == ALIGN && align_count_q == ALIGN_COUNT_W'(LOAD_AT);
  assign multiply_now = state_q == ALIGN && align_count_q > ALIGN_COUNT_W'(LOAD_AT)
                        && align_count_q < ALIGN_COUNT_W'(FINISH_AT);
  assign finish_now = state_q == ALIGN && align_count_q == ALIGN_COUNT_W'(FINISH_AT);

  logic [1:0]                   reference_q;
  logic [1:0]                   reference_now;
  logic [3:0][MARK_COUNT_W-1:0] skew_q;

  always_comb begin
    reference_now = 2'd0;
    for (int l = 3; l >= 0; l--)
      if (reference_hot[l])
        reference_now = 2'(l);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_q <= '0;
      skew_q <= '0;
    end else if (measure_now) begin
      reference_q <= reference_now;
      for (int l = 0; l < 4; l++)
        skew_q[l] <= marks_q[l] - marks_q[reference_now];
    end
  end

  assign skew_blocks = skew_q;

  // X = dB * f by shift and add, one bit of dB per cycle
  logic [3:0][PHASE_W-1:0] high_q;
  logic [3:0][DB_W-1:0]    low_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst) begin
        high_q[l] <= '0;
        low_q[l] <= '0;
      end else if (load_now) begin
        high_q[l] <= '0;
        low_q[l] <= DB_W'(skew_q[l]);
      end else if (multiply_now) begin
        logic [PHASE_W:0] partial;
        partial = {1'b0, high_q[l]} + (low_q[l][0] ? {1'b0, step_copy} : '0);
        high_q[l] <= partial[PHASE_W:1];
        low_q[l] <= {partial[0], low_q[l][DB_W-1:1]};
      end
    end
  end

  // D >> 24 = dB * (P - 1) + (X >> 24), q = its parity, sfirst = ceil of its half
  localparam int WHOLE_W = DB_W + $clog2(LANE_SAMPLES) + 1;

  logic [3:0]                     parity_q;
  logic [3:0][SYMBOL_INDEX_W-1:0] sfirst_q;
  logic                           seeds_ready_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst) begin
        parity_q[l] <= 1'b0;
        sfirst_q[l] <= '0;
      end else if (finish_now) begin
        logic [WHOLE_W-1:0] whole;
        whole = WHOLE_W'(DB_W'(skew_q[l])) * WHOLE_W'(LANE_SAMPLES - 1)
                + WHOLE_W'(high_q[l][PHASE_W-1:PHASE_W-DB_W]);
        parity_q[l] <= whole[0];
        sfirst_q[l] <= SYMBOL_INDEX_W'(whole[WHOLE_W-1:1]) + SYMBOL_INDEX_W'(whole[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_q != ALIGN)
      seeds_ready_q <= 1'b0;
    else if (finish_now)
      seeds_ready_q <= 1'b1;
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      seed_phase[l] = {high_q[l][PHASE_W-DB_W-1:0], low_q[l]};
  end

  assign seed_parity = parity_q;
  assign sfirst = sfirst_q;

  // seed tick and first tracking block
  logic pending_q;

  // seed stays high between ticks, which is harmless because the accumulators move only in ticks
  assign seed = state_q == ALIGN && seeds_ready_q && !pending_q && at_seed_q[reference_q];
  assign epoch_start = state_q == ALIGN && pending_q && common_tick;

  always_ff @(posedge clk) begin
    if (rst || state_q != ALIGN)
      pending_q <= 1'b0;
    else if (seed && common_tick)
      pending_q <= 1'b1;
  end

  // block counts from m0
  localparam int HOLD_W = 17;

  logic [3:0]        early_q;
  logic [HOLD_W-1:0] hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_q <= '0;
      hold_q <= '0;
    end else if (epoch_start) begin
      early_q <= 4'd1;
      hold_q <= HOLD_W'(drift_hold_copy) + HOLD_W'(11);
    end else if (state_q == TRACK && common_tick) begin
      if (early_q != 4'hf)
        early_q <= early_q + 1'b1;
      if (hold_q != '0)
        hold_q <= hold_q - 1'b1;
    end
  end

  assign take_enable = state_q == TRACK && early_q >= 4'd9;
  assign error_enable = state_q == TRACK && early_q >= 4'd10;
  assign drift_enable = state_q == TRACK && hold_q == '0;

  // state
  assign fault_exit = state_q != ACQUIRE && !restart && (lane_fault || ring_overflow);
  assign leave = state_q != ACQUIRE && (restart || lane_fault || ring_overflow || !run_mode);

  always_ff @(posedge clk) begin
    if (rst)
      state_q <= ACQUIRE;
    else if (leave)
      state_q <= ACQUIRE;
    else if (acquired)
      state_q <= ALIGN;
    else if (epoch_start)
      state_q <= TRACK;
  end

  assign acquire = state_q == ACQUIRE;
  assign align = state_q == ALIGN;
  assign track = state_q == TRACK;
  assign markers_seen = seen_q;

  // events
  logic [15:0] acquisitions_q;
  logic        loss_q;
  logic        clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acquisitions_q <= '0;
      loss_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      if (restart || fault_exit)
        acquisitions_q <= acquisitions_q + 1'b1;
      loss_q <= fault_exit;
      clear_q <= restart || fault_exit || (state_q == ACQUIRE && sticky_seen);
    end
  end

  assign acquisitions = acquisitions_q;
  assign loss_of_frame = loss_q;
  assign status_clear = clear_q;

endmodule
