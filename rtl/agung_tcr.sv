// AGUNG-TCR top level: four lanes, timing loop, delay lines and phase loop
module agung_tcr
  import tcr_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  input  logic                    clk_adc0,
  input  logic                    rst_adc0_n,
  input  logic [ADC_DATA_W-1:0]   adc0_data,
  input  logic                    adc0_frame,
  input  logic                    clk_adc1,
  input  logic                    rst_adc1_n,
  input  logic [ADC_DATA_W-1:0]   adc1_data,
  input  logic                    adc1_frame,
  input  logic                    clk_adc2,
  input  logic                    rst_adc2_n,
  input  logic [ADC_DATA_W-1:0]   adc2_data,
  input  logic                    adc2_frame,
  input  logic                    clk_adc3,
  input  logic                    rst_adc3_n,
  input  logic [ADC_DATA_W-1:0]   adc3_data,
  input  logic                    adc3_frame,

  output logic                    eq_valid,
  output logic [EQ_DATA_W-1:0]    eq_data,

  input  logic                    cfg_valid,
  input  logic [31:0]             cfg_data,
  output logic                    cfg_ready,
  output logic                    sts_valid,
  output logic [31:0]             sts_data,
  input  logic                    sts_ready,

  input  logic                    clk_test,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Clocks and core reset
  logic       core_clk;
  logic [3:0] adc_clk;
  logic       rst;
  logic       loop_clk;
  logic [3:0] line_clk;
  logic       symbol_clk;
  logic       framer_clk;
  logic       loop_enable;
  logic [3:0] line_enable;
  logic       symbol_enable;
  logic       framer_enable;

  tcr_clocking u_clocking (
    .clk_core     (clk_core),
    .clk_adc      ({clk_adc3, clk_adc2, clk_adc1, clk_adc0}),
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .loop_enable  (loop_enable),
    .line_enable  (line_enable),
    .symbol_enable(symbol_enable),
    .framer_enable(framer_enable),
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .rst          (rst),
    .loop_clk     (loop_clk),
    .line_clk     (line_clk),
    .symbol_clk   (symbol_clk),
    .framer_clk   (framer_clk)
  );

  // Lane boundary
  logic [3:0]                      ctl_advance;
  logic [3:0][PHASE_W-1:0]         ctl_phase;
  logic [3:0]                      ctl_count;
  logic [3:0][RATIO_W-1:0]         ctl_step;
  logic [3:0]                      ctl_parity;
  logic [3:0]                      smp_valid;
  logic [3:0][SMP_DATA_W-1:0]      smp_data;
  logic [3:0][SMP_COUNT_W-1:0]     smp_count;
  logic [3:0]                      smp_frame;
  logic [3:0]                      ted_valid;
  logic [3:0][TED_W-1:0]           ted_error;
  logic [3:0][LANE_BLOCKS_W-1:0]   lane_blocks;
  logic [3:0][LANE_ENABLE_W-1:0]   lane_enable;
  logic [3:0][LANE_STATUS_W-1:0]   lane_status;

  // Lane 0 (X-I)
  tcr_lane u_lane0 (
    .clk_adc    (adc_clk[0]),
    .rst_adc_n  (rst_adc0_n),
    .adc_data   (adc0_data),
    .adc_frame  (adc0_frame),
    .clk_core   (core_clk),
    .rst_core_n (rst_core_n),
    .ctl_advance(ctl_advance[0]),
    .ctl_phase  (ctl_phase[0]),
    .ctl_count  (ctl_count[0]),
    .ctl_step   (ctl_step[0]),
    .ctl_parity (ctl_parity[0]),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data[0]),
    .smp_count  (smp_count[0]),
    .smp_frame  (smp_frame[0]),
    .ted_valid  (ted_valid[0]),
    .ted_error  (ted_error[0]),
    .lane_blocks(lane_blocks[0]),
    .lane_enable(lane_enable[0]),
    .lane_status(lane_status[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  // Lane 1 (X-Q)
  tcr_lane u_lane1 (
    .clk_adc    (adc_clk[1]),
    .rst_adc_n  (rst_adc1_n),
    .adc_data   (adc1_data),
    .adc_frame  (adc1_frame),
    .clk_core   (core_clk),
    .rst_core_n (rst_core_n),
    .ctl_advance(ctl_advance[1]),
    .ctl_phase  (ctl_phase[1]),
    .ctl_count  (ctl_count[1]),
    .ctl_step   (ctl_step[1]),
    .ctl_parity (ctl_parity[1]),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data[1]),
    .smp_count  (smp_count[1]),
    .smp_frame  (smp_frame[1]),
    .ted_valid  (ted_valid[1]),
    .ted_error  (ted_error[1]),
    .lane_blocks(lane_blocks[1]),
    .lane_enable(lane_enable[1]),
    .lane_status(lane_status[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  // Lane 2 (Y-I)
  tcr_lane u_lane2 (
    .clk_adc    (adc_clk[2]),
    .rst_adc_n  (rst_adc2_n),
    .adc_data   (adc2_data),
    .adc_frame  (adc2_frame),
    .clk_core   (core_clk),
    .rst_core_n (rst_core_n),
    .ctl_advance(ctl_advance[2]),
    .ctl_phase  (ctl_phase[2]),
    .ctl_count  (ctl_count[2]),
    .ctl_step   (ctl_step[2]),
    .ctl_parity (ctl_parity[2]),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data[2]),
    .smp_count  (smp_count[2]),
    .smp_frame  (smp_frame[2]),
    .ted_valid  (ted_valid[2]),
    .ted_error  (ted_error[2]),
    .lane_blocks(lane_blocks[2]),
    .lane_enable(lane_enable[2]),
    .lane_status(lane_status[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  // Lane 3 (Y-Q)
  tcr_lane u_lane3 (
    .clk_adc    (adc_clk[3]),
    .rst_adc_n  (rst_adc3_n),
    .adc_data   (adc3_data),
    .adc_frame  (adc3_frame),
    .clk_core   (core_clk),
    .rst_core_n (rst_core_n),
    .ctl_advance(ctl_advance[3]),
    .ctl_phase  (ctl_phase[3]),
    .ctl_count  (ctl_count[3]),
    .ctl_step   (ctl_step[3]),
    .ctl_parity (ctl_parity[3]),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data[3]),
    .smp_count  (smp_count[3]),
    .smp_frame  (smp_frame[3]),
    .ted_valid  (ted_valid[3]),
    .ted_error  (ted_error[3]),
    .lane_blocks(lane_blocks[3]),
    .lane_enable(lane_enable[3]),
    .lane_status(lane_status[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );
  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:4*LANE_CHAINS] = '0;

  // Configuration and power states
  logic [PHASE_W-1:0]              nom_step;
  logic [RATIO_W-1:0]              nom_ratio;
  logic [15:0]                     rate_slope;
  logic [23:0]                     loop_gain;
  logic [15:0]                     drift_hold;
  logic [1:0]                      sched_mode;
  logic                            restart;
  logic [1:0]                      loop_state;
  logic [3:0]                      markers_seen;
  logic [3:0][MARK_COUNT_W-1:0]    skew_blocks;
  logic                            drift_running;
  logic [15:0]                     acquisitions;
  logic                            loss_of_frame;
  logic                            status_clear;
  logic [3:0][7:0]                 ring_depth;
  logic [3:0]                      ring_overflow;
  logic [3:0][11:0]                lane_slip;

  tcr_config u_config (
    .clk          (core_clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_ready    (cfg_ready),
    .sts_valid    (sts_valid),
    .sts_data     (sts_data),
    .sts_ready    (sts_ready),
    .nom_step     (nom_step),
    .nom_ratio    (nom_ratio),
    .rate_slope   (rate_slope),
    .loop_gain    (loop_gain),
    .drift_hold   (drift_hold),
    .sched_mode   (sched_mode),
    .restart      (restart),
    .loop_state   (loop_state),
    .markers_seen (markers_seen),
    .skew_blocks  (skew_blocks),
    .drift_running(drift_running),
    .acquisitions (acquisitions),
    .loss_of_frame(loss_of_frame),
    .status_clear (status_clear),
    .ring_depth   (ring_depth),
    .ring_overflow(ring_overflow),
    .lane_slip    (lane_slip),
    .lane_status  (lane_status),
    .lane_enable  (lane_enable),
    .loop_enable  (loop_enable),
    .line_enable  (line_enable),
    .symbol_enable(symbol_enable),
    .framer_enable(framer_enable)
  );

  // Scheduler and timing loop
  logic                            loop_lockstep;
  logic [3:0]                      tick;
  logic                            epoch_start;
  logic [3:0][SYMBOL_INDEX_W-1:0]  sfirst;
  logic [3:0]                      smp_take;
  logic [3:0][SMP_DATA_W-1:0]      smp_data_q;
  logic [3:0][SMP_COUNT_W-1:0]     smp_count_q;
  logic                            ring_enable;
  logic [PHASE_W-1:0]              nco_phase;
  logic                            nco_carry;

  tcr_scheduler u_scheduler (
    .clk          (loop_clk),
    .rst          (rst),
    .sched_mode   (sched_mode),
    .loop_lockstep(loop_lockstep),
    .lane_blocks  (lane_blocks),
    .lane_status  (lane_status),
    .ctl_advance  (ctl_advance),
    .tick         (tick)
  );

  tcr_timing_loop u_timing_loop (
    .clk          (loop_clk),
    .rst          (rst),
    .sched_mode   (sched_mode),
    .restart      (restart),
    .nom_step     (nom_step),
    .nom_ratio    (nom_ratio),
    .rate_slope   (rate_slope),
    .loop_gain    (loop_gain),
    .drift_hold   (drift_hold),
    .tick         (tick),
    .loop_lockstep(loop_lockstep),
    .smp_data     (smp_data),
    .smp_count    (smp_count),
    .smp_frame    (smp_frame),
    .ted_error    (ted_error),
    .lane_status  (lane_status),
    .ctl_phase    (ctl_phase),
    .ctl_count    (ctl_count),
    .ctl_step     (ctl_step),
    .ctl_parity   (ctl_parity),
    .ring_overflow(|ring_overflow),
    .epoch_start  (epoch_start),
    .sfirst       (sfirst),
    .smp_take     (smp_take),
    .smp_data_q   (smp_data_q),
    .smp_count_q  (smp_count_q),
    .ring_enable  (ring_enable),
    .loop_state   (loop_state),
    .markers_seen (markers_seen),
    .skew_blocks  (skew_blocks),
    .drift_running(drift_running),
    .acquisitions (acquisitions),
    .loss_of_frame(loss_of_frame),
    .status_clear (status_clear),
    .nco_phase    (nco_phase),
    .nco_carry    (nco_carry),
    .lane_slip    (lane_slip)
  );

  // Delay lines
  logic [3:0][SYMBOL_INDEX_W-4:0]  fill_word;
  logic                            ring_read;
  logic [RING_ADDR_W-1:0]          ring_raddr;
  logic [3:0][63:0]                ring_rdata;
  logic                            ring_read_valid;
  logic [3:0][63:0]                ring_data;
  logic                            sym_ready;

  for (genvar l = 0; l < 4; l++) begin : g_line
    tcr_deskew u_deskew (
      .clk        (line_clk[l]),
      .rst        (rst),
      .scan_en    (scan_en),
      .epoch_start(epoch_start),
      .sfirst     (sfirst[l]),
      .smp_take   (smp_take[l]),
      .smp_data   (smp_data_q[l]),
      .smp_count  (smp_count_q[l]),
      .fill_word  (fill_word[l]),
      .ring_read  (ring_read),
      .ring_raddr (ring_raddr),
      .ring_rdata (ring_rdata[l])
    );
  end

  tcr_ring_control u_ring_control (
    .clk            (loop_clk),
    .rst            (rst),
    .ring_enable    (ring_enable),
    .epoch_start    (epoch_start),
    .sfirst         (sfirst),
    .fill_word      (fill_word),
    .sym_ready      (sym_ready),
    .ring_read      (ring_read),
    .ring_raddr     (ring_raddr),
    .ring_rdata     (ring_rdata),
    .ring_read_valid(ring_read_valid),
    .ring_data      (ring_data),
    .ring_depth     (ring_depth),
    .ring_overflow  (ring_overflow)
  );

  // Phase loop
  logic                            word_valid;
  logic [16*LANE_SAMPLES-1:0]      word_data;
  logic                            word_advance;
  logic [15:0]                     tap_x;
  logic [15:0]                     tap_y;
  logic signed [COEF_W-1:0]        table_cos;
  logic signed [COEF_W-1:0]        table_sin;
  logic                            derotated_valid;
  logic [EQ_DATA_W-1:0]            derotated_data;

  tcr_symbols u_symbols (
    .clk            (symbol_clk),
    .rst            (rst),
    .epoch_start    (epoch_start),
    .ring_read      (ring_read),
    .ring_read_valid(ring_read_valid),
    .ring_data      (ring_data),
    .sym_ready      (sym_ready),
    .word_valid     (word_valid),
    .word_data      (word_data)
  );

  tcr_phase_est u_phase_est (
    .clk        (symbol_clk),
    .rst        (rst),
    .epoch_start(epoch_start),
    .advance    (word_advance),
    .tap_x      (tap_x),
    .tap_y      (tap_y),
    .table_cos  (table_cos),
    .table_sin  (table_sin)
  );

  tcr_derotator u_derotator (
    .clk        (symbol_clk),
    .rst        (rst),
    .epoch_start(epoch_start),
    .word_valid (word_valid),
    .word_data  (word_data),
    .table_cos  (table_cos),
    .table_sin  (table_sin),
    .advance    (word_advance),
    .tap_x      (tap_x),
    .tap_y      (tap_y),
    .out_valid  (derotated_valid),
    .out_data   (derotated_data)
  );

  tcr_framer u_framer (
    .clk     (framer_clk),
    .rst     (rst),
    .in_valid(derotated_valid),
    .in_data (derotated_data),
    .eq_valid(eq_valid),
    .eq_data (eq_data)
  );

endmodule
