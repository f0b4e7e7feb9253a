// Timing loop: lane input registers, loop filter, phase accumulators and acquisition
module tcr_timing_loop
  import tcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // tcr_config
  input  logic [1:0]                      sched_mode,     // 0 stop, 1 run, 2 flush
  input  logic                            restart,        // pulse: REACQUIRE or leaving idle
  input  logic [PHASE_W-1:0]              nom_step,       // NOM_STEP, f
  input  logic [RATIO_W-1:0]              nom_ratio,      // NOM_RATIO, r0
  input  logic [15:0]                     rate_slope,     // RATE_SLOPE, signed
  input  logic [23:0]                     loop_gain,      // LOOP_GAIN, {KD, KI, KP}, each signed
  input  logic [15:0]                     drift_hold,     // DRIFT_HOLD in blocks

  // tcr_scheduler
  input  logic [3:0]                      tick,           // each lane's tick cycle
  output logic                            loop_lockstep,  // 1 in align and track

  // lane result ports, registered here in each lane's ticks
  input  logic [3:0][SMP_DATA_W-1:0]      smp_data,
  input  logic [3:0][SMP_COUNT_W-1:0]     smp_count,
  input  logic [3:0]                      smp_frame,
  input  logic [3:0][TED_W-1:0]           ted_error,
  input  logic [3:0][LANE_STATUS_W-1:0]   lane_status,    // bits 3:1 registered here

  // lane control ports, from output registers
  output logic [3:0][PHASE_W-1:0]         ctl_phase,
  output logic [3:0]                      ctl_count,
  output logic [3:0][RATIO_W-1:0]         ctl_step,
  output logic [3:0]                      ctl_parity,

  // delay lines
  input  logic                            ring_overflow,  // any lane's C(l) - R > 126 (tcr_ring_control)
  output logic                            epoch_start,    // pulse in the tick that writes block m0 to the ctl_ registers
  output logic [3:0][SYMBOL_INDEX_W-1:0]  sfirst,         // symbol index of each lane's first on-time sample at m0, held
  output logic [3:0]                      smp_take,       // the registered block of lane l is from m0 on and new in this cycle
  output logic [3:0][SMP_DATA_W-1:0]      smp_data_q,     // registered smp_data (tick 8)
  output logic [3:0][SMP_COUNT_W-1:0]     smp_count_q,    // registered smp_count (tick 8)
  output logic                            ring_enable,    // tracking in run mode: delay-line reads allowed

  // status and events for tcr_config
  output logic [1:0]                      loop_state,     // 0 acquire, 1 align, 2 track
  output logic [3:0]                      markers_seen,   // lane has shown a marker since the acquisition began
  output logic [3:0][MARK_COUNT_W-1:0]    skew_blocks,    // dB(l) of the last acquisition
  output logic                            drift_running,  // drift trackers past DRIFT_HOLD
  output logic [15:0]                     acquisitions,   // acquisitions started since reset, wrapping
  output logic                            loss_of_frame,  // pulse: tracking or align lost, acquisition restarts
  output logic                            status_clear,   // request to clear the lanes' sticky status (lane_enable[2])

  // NCO, kept for observation
  output logic [PHASE_W-1:0]              nco_phase,
  output logic                            nco_carry,
  output logic [3:0][11:0]                lane_slip       // output samples each lane gained on the NCO since m0, signed
);

  logic acquire;
  logic align;
  logic track;
  logic config_load;
  logic common_tick;
  logic seed;
  logic error_enable;
  logic take_enable;
  logic drift_enable;
  logic [3:0][PHASE_W-1:0] seed_phase;
  logic [3:0]              seed_parity;

  // configuration copy, held from align to the next acquisition
  logic [PHASE_W-1:0] step_copy_q;
  logic [RATIO_W-1:0] ratio_copy_q;
  logic [15:0]        slope_copy_q;
  logic [23:0]        gain_copy_q;
  logic [15:0]        hold_copy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_copy_q <= NOM_STEP_RESET;
      ratio_copy_q <= NOM_RATIO_RESET;
      slope_copy_q <= RATE_SLOPE_RESET;
      gain_copy_q <= {KD_RESET, KI_RESET, KP_RESET};
      hold_copy_q <= DRIFT_HOLD_RESET;
    end else if (config_load) begin
      step_copy_q <= nom_step;
      ratio_copy_q <= nom_ratio;
      slope_copy_q <= rate_slope;
      gain_copy_q <= loop_gain;
      hold_copy_q <= drift_hold;
    end
  end

  tcr_acquisition u_acquisition (
    .clk            (clk),
    .rst            (rst),
    .sched_mode     (sched_mode),
    .restart        (restart),
    .tick           (tick),
    .smp_frame      (smp_frame),
    .lane_status    (lane_status),
    .ring_overflow  (ring_overflow),
    .step_copy      (step_copy_q),
    .drift_hold_copy(hold_copy_q),
    .acquire        (acquire),
    .align          (align),
    .track          (track),
    .config_load    (config_load),
    .common_tick    (common_tick),
    .seed           (seed),
    .epoch_start    (epoch_start),
    .error_enable   (error_enable),
    .take_enable    (take_enable),
    .drift_enable   (drift_enable),
    .seed_phase     (seed_phase),
    .seed_parity    (seed_parity),
    .sfirst         (sfirst),
    .markers_seen   (markers_seen),
    .skew_blocks    (skew_blocks),
    .acquisitions   (acquisitions),
    .loss_of_frame  (loss_of_frame),
    .status_clear   (status_clear)
  );

  assign loop_lockstep = !acquire;
  assign ring_enable = track && sched_mode == 2'd1;
  assign loop_state = {track, align};
  assign drift_running = drift_enable;

  // lanes and filter
  logic [3:0][TED_W-1:0]   lane_error;
  logic [3:0][PHASE_W-1:0] lane_step;
  logic [RATIO_W-1:0]      ratio;

  tcr_loop_filter u_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (acquire),
    .tick        (common_tick && !acquire),
    .seed        (seed),
    .drift_enable(drift_enable),
    .lane_error  (lane_error),
    .nom_step    (nom_step),
    .nom_ratio   (nom_ratio),
    .step_copy   (step_copy_q),
    .ratio_copy  (ratio_copy_q),
    .slope_copy  (slope_copy_q),
    .kp_copy     (gain_copy_q[7:0]),
    .ki_copy     (gain_copy_q[15:8]),
    .kd_copy     (gain_copy_q[23:16]),
    .lane_step   (lane_step),
    .ratio       (ratio),
    .nco_phase   (nco_phase),
    .nco_carry   (nco_carry)
  );

  // lane slip against the NCO
  // A lane whose carry differs from the NCO's gains or loses one output sample, which
  // is one sample of delay-line depth; software reads the running count.
  logic nco_count_q;
  logic [3:0][11:0] slip_q;

  always_ff @(posedge clk) begin
    if (rst || epoch_start) begin
      nco_count_q <= 1'b0;
      slip_q <= '0;
    end else if (common_tick && track) begin
      nco_count_q <= nco_carry;
      for (int l = 0; l < 4; l++)
        slip_q[l] <= slip_q[l] + 12'(ctl_count[l]) - 12'(nco_count_q);
    end
  end

  assign lane_slip = slip_q;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    tcr_lane_phase u_phase (
      .clk         (clk),
      .rst         (rst),
      .tick        (tick[l]),
      .acquire     (acquire),
      .error_enable(error_enable),
      .take_enable (take_enable),
      .seed        (seed),
      .epoch_start (epoch_start),
      .seed_phase  (seed_phase[l]),
      .seed_parity (seed_parity[l]),
      .step        (lane_step[l]),
      .nom_ratio   (nom_ratio),
      .ratio       (ratio),
      .smp_data    (smp_data[l]),
      .smp_count   (smp_count[l]),
      .ted_error   (ted_error[l]),
      .error_q     (lane_error[l]),
      .smp_data_q  (smp_data_q[l]),
      .smp_count_q (smp_count_q[l]),
      .smp_take    (smp_take[l]),
      .ctl_phase   (ctl_phase[l]),
      .ctl_count   (ctl_count[l]),
      .ctl_step    (ctl_step[l]),
      .ctl_parity  (ctl_parity[l])
    );
  end

endmodule
