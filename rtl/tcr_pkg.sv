// Sizes, formats and reset values shared by every AGUNG-TCR unit
package tcr_pkg;

  // size parameter: samples per core cycle per lane (even, 6 to 10)
  localparam int LANE_SAMPLES = 10;

  // ADC words and blocks
  localparam int SAMPLE_W = 8;
  localparam int ADC_SAMPLES = 2 * LANE_SAMPLES;
  localparam int ADC_DATA_W = SAMPLE_W * ADC_SAMPLES;
  localparam int BLOCK_W = SAMPLE_W * LANE_SAMPLES;
  localparam int FIFO_WORDS = 8;
  localparam int FIFO_PTR_W = $clog2(FIFO_WORDS) + 1;
  localparam int LANE_BLOCKS_W = FIFO_PTR_W + 1;

  // interpolator control
  localparam int PHASE_W = 24;
  localparam int RATIO_W = 16;
  localparam int MU_W = 8;

  // lane results
  localparam int ONTIME_MAX = LANE_SAMPLES / 2;
  localparam int SMP_DATA_W = SAMPLE_W * ONTIME_MAX;
  localparam int SMP_COUNT_W = $clog2(ONTIME_MAX + 1);
  localparam int TED_W = 20;

  // lane enable and status bits
  localparam int LANE_ENABLE_W = 3;
  localparam int EN_CORE = 0;
  localparam int EN_ADC = 1;
  localparam int EN_CLEAR = 2;
  localparam int LANE_STATUS_W = 4;
  localparam int ST_ADC_ACK = 0;
  localparam int ST_ADC_RESET = 1;
  localparam int ST_OVERFLOW = 2;
  localparam int ST_UNDERFLOW = 3;

  // scan chains declared in the RTL
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + TOP_CHAINS;

  // timing loop, all values in units of 2^-24 output samples
  localparam int LOOP_W = 25;
  localparam int LOOP_LIMIT = 1 << 20;
  localparam int KP_SHIFT = 4;
  localparam int KI_SHIFT = 12;
  localparam int KD_SHIFT = 3;
  localparam int MARK_COUNT_W = 11;
  localparam int N_START = 32;
  localparam int SKEW_LIMIT_BLOCKS = (1024 + ADC_SAMPLES + LANE_SAMPLES - 1) / LANE_SAMPLES;

  // configuration reset values
  localparam logic [23:0] NOM_STEP_RESET = 24'(((64'd25 - 64'(LANE_SAMPLES)) << 24) / 64'd25);
  localparam logic [15:0] NOM_RATIO_RESET = 16'((64'd25 << 15) / 64'd24);
  localparam logic [15:0] RATE_SLOPE_RESET = 16'(-((64'd25 * 64'd25 * 64'd32768) / (64'd576 * 64'(LANE_SAMPLES))));
  localparam logic [7:0] KP_RESET = 8'sd96;
  localparam logic [7:0] KI_RESET = 8'sd64;
  localparam logic [7:0] KD_RESET = 8'sd112;
  localparam logic [15:0] DRIFT_HOLD_RESET = 16'd1024;
  localparam logic [31:0] ID_VALUE = {16'h7C52, 8'h01, 8'(LANE_SAMPLES)};

  // delay lines
  localparam int RING_WORDS = 128;
  localparam int RING_ADDR_W = 7;
  localparam int RING_SLOTS = 8;
  localparam int RING_GUARD = 2;
  localparam int SYMBOL_INDEX_W = 16;

  // phase estimator and derotator
  localparam int WINDOW_WORDS = 16;
  localparam int CORDIC_STAGES = 12;
  localparam int ANGLE_W = 16;
  localparam int COEF_W = 10;
  localparam int OUT_W = 7;

  // output word: P/2 symbols per polarization, 7-bit I above 7-bit Q
  localparam int POL_SYMBOLS = LANE_SAMPLES / 2;
  localparam int EQ_DATA_W = 14 * LANE_SAMPLES;

endpackage
