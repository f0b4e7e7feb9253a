// Self-checking top-level testbench of agung_tcr
`timescale 1ns/1ps

module agung_tcr_tb;

  import tcr_pkg::*;

  localparam int P = LANE_SAMPLES;
  localparam int ADC_WORD_W = ADC_DATA_W + 4;
  localparam int EXP_WORD_W = EQ_DATA_W + 4;
  localparam int ADC_WORDS_MAX = 65536;
  localparam int EXPECTED_MAX = 131072;
  localparam int EVENTS_MAX = 4096;
  localparam int MARKERS_MAX = 1024;
  localparam int SEGMENTS_MAX = 64;

  // bench limits, in core cycles
  localparam int RESET_SETTLE = 6;
  localparam int RELEASE_ACCEPT_MAX = 8;
  localparam int ACCEPT_MAX = 8;
  localparam int ANSWER_MAX = 16;
  localparam int WORD_GAP_MAX = 32;
  localparam int RESET_DRAIN = 3;
  localparam int IDLE_DRAIN = 32;
  localparam int PROBE_QUIET = 200;
  localparam int FAIL_LIMIT = 20;
  localparam int INIT_CORE_RELEASE = 16;
  localparam int DRAIN_MAX = 300;
  localparam int ADC_PRE_PROBE = 20;
  localparam int ADC_PRE_HOLD = 45;
  localparam int SLIP_LIMIT = 8;
  localparam int POWER_POLL_MAX = 60;
  localparam int ADC_RELEASE_SETTLE = 40;

  // clk_test runs in every run, and only the test-mode run selects it
  localparam int TEST_PERIOD_PS = 10000;

  // test-mode run, in clk_test cycles
  localparam int TM_CYCLES = 560;
  localparam int TM_IN_RESET_PROBE = 100;
  localparam int TM_ADC_RELEASE = 150;
  localparam int TM_RUNNING_PROBE = 260;
  localparam int TM_ADC_RESET = 280;
  localparam int TM_CLEAR_PROBE = 310;
  localparam int TM_CORE_RESET = 380;
  localparam int TM_CORE_RELEASE = 400;

  // packet codes
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] ST_WRITE_DONE = 8'h81;
  localparam logic [7:0] ST_READ_DATA = 8'h82;
  localparam logic [7:0] ST_BAD_OPCODE = 8'hE1;
  localparam logic [7:0] ST_RESERVED = 8'hE2;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'hE3;
  localparam logic [7:0] ST_READ_ONLY = 8'hE4;

  // register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h01;
  localparam logic [7:0] A_STATUS = 8'h02;
  localparam logic [7:0] A_EVENTS = 8'h03;
  localparam logic [7:0] A_NOM_STEP = 8'h04;
  localparam logic [7:0] A_NOM_RATIO = 8'h05;
  localparam logic [7:0] A_RATE_SLOPE = 8'h06;
  localparam logic [7:0] A_LOOP_GAIN = 8'h07;
  localparam logic [7:0] A_DRIFT_HOLD = 8'h08;
  localparam logic [7:0] A_SKEW01 = 8'h09;
  localparam logic [7:0] A_SKEW23 = 8'h0A;
  localparam logic [7:0] A_DEPTH01 = 8'h0B;
  localparam logic [7:0] A_DEPTH23 = 8'h0C;
  localparam logic [7:0] A_ACQUISITIONS = 8'h0D;
  localparam logic [7:0] A_SLIP01 = 8'h0E;
  localparam logic [7:0] A_SLIP23 = 8'h0F;

  // EVENTS fields
  localparam logic [31:0] EV_HARDWARE = 32'h0000_1FFF;
  localparam logic [31:0] EV_OVERFLOW = 32'h0000_000F;
  localparam logic [31:0] EV_UNDERFLOW = 32'h0000_00F0;
  localparam logic [31:0] EV_RING = 32'h0000_0F00;
  localparam logic [31:0] EV_LOST_FRAME = 32'h0000_1000;
  localparam logic [31:0] EV_BAD_OPCODE = 32'h0001_0000;
  localparam logic [31:0] EV_RESERVED = 32'h0002_0000;
  localparam logic [31:0] EV_BAD_ADDRESS = 32'h0004_0000;
  localparam logic [31:0] EV_ERRORS = 32'h0007_0000;

  // how a read answer is judged beyond its mask
  localparam logic [7:0] CK_PLAIN = 8'd0;
  localparam logic [7:0] CK_MODEL = 8'd1;
  localparam logic [7:0] CK_ACQ_AFTER_RESET = 8'd2;
  localparam logic [7:0] CK_ACQ = 8'd3;
  localparam logic [7:0] CK_SKEW01 = 8'd4;
  localparam logic [7:0] CK_SKEW23 = 8'd5;
  localparam logic [7:0] CK_DEPTH01 = 8'd6;
  localparam logic [7:0] CK_DEPTH23 = 8'd7;
  localparam logic [7:0] CK_EVENTS = 8'd8;
  localparam logic [7:0] CK_SLIP01 = 8'd9;
  localparam logic [7:0] CK_SLIP23 = 8'd10;
  localparam logic [7:0] CK_SLIP01_DRIFT = 8'd11;
  localparam logic [7:0] CK_SLIP23_DRIFT = 8'd12;
  localparam logic [7:0] CK_POWER = 8'd13;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    logic        has_data;
    logic [7:0]  check;
    logic [31:0] value;
    logic [31:0] mask;
    logic [15:0] pause;
    logic        hold_status;
  } item_t;

  typedef struct packed {
    logic [31:0] header;
    logic        has_value;
    logic [31:0] value;
    logic [31:0] mask;
    logic [7:0]  check;
  } answer_t;

  // ports
  logic                  clk_core;
  logic                  rst_core_n;
  logic                  clk_adc;
  logic [3:0]            rst_adc_n;
  logic [ADC_DATA_W-1:0] adc_data [4];
  logic [3:0]            adc_frame;
  logic                  eq_valid;
  logic [EQ_DATA_W-1:0]  eq_data;
  logic                  cfg_valid;
  logic [31:0]           cfg_data;
  logic                  cfg_ready;
  logic                  sts_valid;
  logic [31:0]           sts_data;
  logic                  sts_ready;
  logic                  clk_test;
  logic                  test_mode;
  logic                  scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  agung_tcr dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_adc0  (clk_adc),
    .rst_adc0_n(rst_adc_n[0]),
    .adc0_data (adc_data[0]),
    .adc0_frame(adc_frame[0]),
    .clk_adc1  (clk_adc),
    .rst_adc1_n(rst_adc_n[1]),
    .adc1_data (adc_data[1]),
    .adc1_frame(adc_frame[1]),
    .clk_adc2  (clk_adc),
    .rst_adc2_n(rst_adc_n[2]),
    .adc2_data (adc_data[2]),
    .adc2_frame(adc_frame[2]),
    .clk_adc3  (clk_adc),
    .rst_adc3_n(rst_adc_n[3]),
    .adc3_data (adc_data[3]),
    .adc3_frame(adc_frame[3]),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready),
    .sts_valid (sts_valid),
    .sts_data  (sts_data),
    .sts_ready (sts_ready),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // case files
  string             test_name;
  string             case_dir;
  real               period_ns;
  int                core_period_ps;
  int                adc_period_ps;
  logic [32:0]       meta [0:15];
  logic [ADC_WORD_W:0] adc_words0 [0:ADC_WORDS_MAX-1];
  logic [ADC_WORD_W:0] adc_words1 [0:ADC_WORDS_MAX-1];
  logic [ADC_WORD_W:0] adc_words2 [0:ADC_WORDS_MAX-1];
  logic [ADC_WORD_W:0] adc_words3 [0:ADC_WORDS_MAX-1];
  logic [EXP_WORD_W:0] expected [0:EXPECTED_MAX-1];
  logic [64:0]       event_lines [0:EVENTS_MAX-1];
  int                adc_count;
  int                expected_count;
  int                run_cycles;
  int                window_first;
  int                window_last;
  int                adc_end_cycle;

  // events, split by time unit
  int                core_event_count;
  int                core_event_kind [0:EVENTS_MAX-1];
  int                core_event_arg [0:EVENTS_MAX-1];
  int                core_event_time [0:EVENTS_MAX-1];
  logic [31:0]       core_event_data [0:EVENTS_MAX-1];
  int                core_event_next;
  int                adc_event_count;
  int                adc_event_kind [0:EVENTS_MAX-1];
  int                adc_event_lane [0:EVENTS_MAX-1];
  int                adc_event_time [0:EVENTS_MAX-1];
  int                adc_event_next;
  int                adc_hold_word;
  int                adc_hold_periods;
  bit                core_release_in_file;
  bit [3:0]          adc_release_in_file;
  int                initial_core_release;
  int                initial_adc_release;

  // frame markers, as ADC word indices
  int                marker_count [4];
  int                markers [4][0:MARKERS_MAX-1];

  // expected stream
  int                segment_count;
  int                segment_start [0:SEGMENTS_MAX-1];
  int                segment_end [0:SEGMENTS_MAX-1];
  int                segment_seen [0:SEGMENTS_MAX-1];
  int                segment_first_cycle [0:SEGMENTS_MAX-1];

  // run state
  int                cycle;
  int                fails;
  int                notes;
  bit                finished;
  bit                adc_clock_run;
  int                reset_assert_cycle;
  int                reset_release_cycle;
  bit                in_reset;
  bit                release_pending;
  logic [7:0]        release_read_address;
  int                adc_release_cycle;

  // register model
  bit                model_run;
  bit                run_intent;
  logic [23:0]       model_nom_step;
  logic [15:0]       model_nom_ratio;
  logic [15:0]       model_rate_slope;
  logic [23:0]       model_loop_gain;
  logic [15:0]       model_drift_hold;
  logic [31:0]       model_errors;
  bit [15:0]         upper_clean;
  int                drift_hold_write_cycle;
  bit                hardware_clean;
  bit [3:0]          lanes_reset_since_clear;
  bit [3:0]          ring_lanes_since_clear;
  bit                lost_frame_since_clear;
  bit                acq_baseline_valid;
  logic [15:0]       acq_baseline;
  int                acq_baseline_segments;
  int                segments_started;
  logic [31:0]       skew01_value;
  logic [31:0]       skew23_value;
  logic [31:0]       depth01_value;
  logic [23:0]       nom_step_at_segment;
  logic [15:0]       drift_hold_at_segment;

  // configuration driver
  item_t             event_queue [$];
  item_t             probe_queue [$];
  answer_t           answer_queue [$];
  item_t             current;
  bit                current_active;
  bit                current_is_release_read;
  int                current_word;
  int                current_offer_cycle;
  bit                data_wait_reported;
  int                pause_until;
  int                hold_until;
  int                random_until;
  logic [15:0]       lfsr;
  int                answer_word;
  int                answer_wait;
  int                last_answer_cycle;
  bit                status_waiting;
  logic [31:0]       status_waiting_data;
  logic [7:0]        next_tag;

  // output stream checker
  int                current_segment;
  int                stream_position;
  bit                stream_closed;
  bit                disrupted;
  int                last_word_cycle;
  bit                stall_reported;
  bit                stream_broken;
  int                reset_close_at;
  int                idle_close_at;
  int                window_words;
  int                total_words;
  bit                show_eq;
  bit                show_cfg;
  bit                eq_hold_valid;
  logic [EQ_DATA_W-1:0] eq_last;
  bit                sts_hold_valid;
  logic [31:0]       sts_last;

  // probes
  bit                tracking_probe_done [0:SEGMENTS_MAX-1];
  int                tracking_probes;
  bit                late_probe_done;
  bit                config_sequence_done;
  int                idle_probe_at;
  int                idle_release_probe_at;
  int                idle_release_lane;
  int                adc_probe_at;
  int                adc_probe_lane;
  int                adc_pre_probe_at;
  int                power_target;
  int                power_reads;
  bit                power_between;

  // test-mode run
  string             variant;
  bit                test_mode_run;
  int                bench_period_ps;
  bit                fifo_overrun;

  // cases of a run, played one after another
  string             case_root;
  string             case_names [$];
  int                case_index;
  bit                adc_clock_done;

  // reporting
  function automatic void fail(string what);
    fails++;
    if (fails <= FAIL_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endfunction

  function automatic void note(string what);
    notes++;
    $display("BENCH NOTE cycle %0d: %s", cycle, what);
  endfunction

  function automatic int adc_word_cycle(int word);
    longint time_ps;
    time_ps = longint'(word) * adc_period_ps;
    if (adc_hold_word >= 0 && word >= adc_hold_word)
      time_ps += longint'(adc_hold_periods) * adc_period_ps;
    return int'(time_ps / core_period_ps);
  endfunction

  function automatic logic [ADC_WORD_W:0] adc_word(int lane, int index);
    case (lane)
      0: return adc_words0[index];
      1: return adc_words1[index];
      2: return adc_words2[index];
      default: return adc_words3[index];
    endcase
  endfunction

  // no configuration event of the case falls in the next span cycles
  function automatic bit quiet(int span);
    if (core_event_next < core_event_count && core_event_time[core_event_next] <= cycle + span)
      return 0;
    if (cycle + span >= run_cycles)
      return 0;
    if (in_reset || release_pending)
      return 0;
    return 1;
  endfunction

  // case loading
  task automatic load_case();
    int lines;
    int data_lines;
    logic [ADC_WORD_W:0] word;

    for (int i = 0; i < 16; i++)
      meta[i] = {1'b1, 32'h0};
    for (int i = 0; i < ADC_WORDS_MAX; i++) begin
      adc_words0[i] = '1;
      adc_words1[i] = '1;
      adc_words2[i] = '1;
      adc_words3[i] = '1;
    end
    for (int i = 0; i < EXPECTED_MAX; i++)
      expected[i] = '1;
    for (int i = 0; i < EVENTS_MAX; i++)
      event_lines[i] = '1;

    $readmemh({case_dir, "/meta.hex"}, meta);
    for (int i = 0; i < 8; i++)
      if (meta[i][32]) begin
        fail($sformatf("%s/meta.hex is missing or has no line %0d", case_dir, i));
        break;
      end
    if (fails != 0)
      return;
    if (meta[7][31:0] != P)
      fail($sformatf("meta.hex gives P = %0d, tcr_pkg has %0d", meta[7][31:0], P));
    if (meta[0][31:0] == 0 || meta[0][31:0] > ADC_WORDS_MAX)
      fail($sformatf("meta.hex: %0d ADC words, the bench holds 1 to %0d", meta[0][31:0], ADC_WORDS_MAX));
    if (meta[1][31:0] > EXPECTED_MAX)
      fail($sformatf("meta.hex: %0d expected words, the bench holds %0d", meta[1][31:0], EXPECTED_MAX));
    if (meta[2][31:0] > EVENTS_MAX)
      fail($sformatf("meta.hex: %0d event lines, the bench holds %0d", meta[2][31:0], EVENTS_MAX));
    if (meta[3][31:0] == 0)
      fail("meta.hex: zero core cycles to run");
    if (meta[6][31:0] < 500 || meta[6][31:0] > 100000)
      fail($sformatf("meta.hex: clk_adc period of %0d ps", meta[6][31:0]));
    if (fails != 0)
      return;

    adc_count = meta[0][31:0];
    expected_count = meta[1][31:0];
    run_cycles = meta[3][31:0];
    window_first = meta[4][31:0];
    window_last = meta[5][31:0];
    adc_period_ps = meta[6][31:0];

    $readmemh({case_dir, "/adc0.hex"}, adc_words0);
    $readmemh({case_dir, "/adc1.hex"}, adc_words1);
    $readmemh({case_dir, "/adc2.hex"}, adc_words2);
    $readmemh({case_dir, "/adc3.hex"}, adc_words3);
    for (int lane = 0; lane < 4; lane++) begin
      marker_count[lane] = 0;
      for (int i = 0; i < adc_count; i++) begin
        word = adc_word(lane, i);
        if (word[ADC_WORD_W:ADC_DATA_W+1] != 0) begin
          fail($sformatf("adc%0d.hex: line %0d missing or malformed", lane, i));
          break;
        end
        if (word[ADC_DATA_W] && marker_count[lane] < MARKERS_MAX) begin
          markers[lane][marker_count[lane]] = i;
          marker_count[lane]++;
        end
      end
      if (adc_count < ADC_WORDS_MAX && adc_word(lane, adc_count) != '1)
        fail($sformatf("adc%0d.hex has more than the %0d words of meta.hex", lane, adc_count));
    end

    if (expected_count > 0)
      $readmemh({case_dir, "/expected.hex"}, expected);
    for (int i = 0; i < expected_count; i++)
      if (expected[i][EXP_WORD_W]) begin
        fail($sformatf("expected.hex: line %0d missing", i));
        break;
      end
    if (expected_count < EXPECTED_MAX && expected[expected_count] != '1)
      fail($sformatf("expected.hex has more than the %0d words of meta.hex", expected_count));

    // segments are runs of one segment number
    segment_count = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (i == 0 || expected[i][EXP_WORD_W-1:EQ_DATA_W] != expected[i-1][EXP_WORD_W-1:EQ_DATA_W]) begin
        if (segment_count == SEGMENTS_MAX) begin
          fail("expected.hex has too many segments");
          break;
        end
        segment_start[segment_count] = i;
        segment_count++;
      end
      segment_end[segment_count-1] = i + 1;
    end
    for (int s = 0; s < SEGMENTS_MAX; s++) begin
      segment_seen[s] = 0;
      segment_first_cycle[s] = -1;
      tracking_probe_done[s] = 0;
    end

    // events: core-cycle kinds and ADC-word kinds apart
    lines = 0;
    if (meta[2][31:0] > 0)
      $readmemh({case_dir, "/events.hex"}, event_lines);
    while (lines < EVENTS_MAX && !event_lines[lines][64])
      lines++;
    core_event_count = 0;
    adc_event_count = 0;
    adc_hold_word = -1;
    adc_hold_periods = 0;
    data_lines = 0;
    for (int i = 0; i < lines; i++) begin
      int kind;
      int arg;
      int time_value;
      kind = int'(event_lines[i][63:48]);
      arg = int'(event_lines[i][47:32]);
      time_value = int'(event_lines[i][31:0]);
      if ((kind >= 1 && kind <= 7) || kind == 11) begin
        if (core_event_count > 0 && time_value < core_event_time[core_event_count-1])
          fail($sformatf("events.hex line %0d is out of time order", i));
        core_event_kind[core_event_count] = kind;
        core_event_arg[core_event_count] = arg;
        core_event_time[core_event_count] = time_value;
        core_event_data[core_event_count] = 32'h0;
        if (kind == 3) begin
          if (i + 1 >= lines || event_lines[i+1][63:48] != 16'd0)
            fail($sformatf("events.hex line %0d: write without its data line", i));
          else
            core_event_data[core_event_count] = event_lines[i+1][31:0];
          i++;
          data_lines++;
        end
        core_event_count++;
      end else if (kind == 10) begin
        if (adc_hold_word >= 0)
          fail($sformatf("events.hex line %0d: a second clk_adc hold", i));
        adc_hold_word = time_value;
        adc_hold_periods = arg;
      end else if (kind == 8 || kind == 9) begin
        if (arg > 3)
          fail($sformatf("events.hex line %0d: ADC lane %0d", i, arg));
        if (adc_event_count > 0 && time_value < adc_event_time[adc_event_count-1])
          fail($sformatf("events.hex line %0d is out of time order", i));
        adc_event_kind[adc_event_count] = kind;
        adc_event_lane[adc_event_count] = arg & 3;
        adc_event_time[adc_event_count] = time_value;
        adc_event_count++;
      end else begin
        fail($sformatf("events.hex line %0d: unknown kind %0d", i, kind));
      end
    end
    if (lines != meta[2][31:0] && lines - data_lines != meta[2][31:0])
      fail($sformatf("events.hex has %0d lines, meta.hex says %0d", lines, meta[2][31:0]));

    // the case may release the power-on resets itself
    core_release_in_file = 0;
    initial_core_release = INIT_CORE_RELEASE;
    for (int i = 0; i < core_event_count; i++) begin
      if (core_event_kind[i] == 1 && core_event_time[i] > 0)
        break;
      if (core_event_kind[i] == 2) begin
        core_release_in_file = 1;
        initial_core_release = core_event_time[i];
        break;
      end
    end
    initial_adc_release = (initial_core_release * core_period_ps + adc_period_ps - 1) / adc_period_ps;
    adc_release_in_file = 4'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < adc_event_count; i++) begin
        if (adc_event_lane[i] != lane)
          continue;
        if (adc_event_kind[i] == 8 && adc_event_time[i] > 0)
          break;
        if (adc_event_kind[i] == 9) begin
          adc_release_in_file[lane] = 1;
          break;
        end
      end

    adc_end_cycle = adc_word_cycle(adc_count);
    for (int i = 0; i < adc_event_count; i++)
      if (adc_event_kind[i] == 8 && adc_event_time[i] > 0) begin
        adc_pre_probe_at = adc_word_cycle(adc_event_time[i]) - ADC_PRE_PROBE;
        break;
      end
    if (test_name == "workload") begin
      if (window_first == 0 && window_last == 0)
        fail("the workload case gives no throughput window");
      else if (window_last - window_first + 1 < 20000)
        fail($sformatf("throughput window of %0d cycles, at least 20000 needed", window_last - window_first + 1));
      else if (window_last >= run_cycles)
        fail("throughput window ends after the run");
    end

    $display("BENCH run %s: %0d ADC words a lane, %0d expected words in %0d segments, %0d events, %0d cycles",
             test_name, adc_count, expected_count, segment_count, lines, run_cycles);
  endtask

  // In test mode every clock root takes clk_test, so the ADC words arrive at the core's
  // rate, twice what it can drain, and every FIFO overruns once its ADC reset is released.
  // The overrun laps the pointers, so credits also meet an empty FIFO and every lane
  // reports an underflow too, and the release itself counts as a loss of frame. Once the
  // ADC resets are asserted again, the lanes' sticky bits must clear and stay clear.
  // clk_core keeps running and must change nothing. The run keeps the case folder but
  // replaces its stimulus: zero ADC words, no frame marker, no output word, and one core
  // reset.
  function automatic void test_mode_setup();
    segment_count = 0;
    expected_count = 0;
    run_cycles = TM_CYCLES;
    window_first = 0;
    window_last = 0;
    adc_end_cycle = 0;
    adc_pre_probe_at = -1;
    adc_event_count = 0;
    core_event_count = 2;
    core_event_kind[0] = 1;
    core_event_arg[0] = 0;
    core_event_time[0] = TM_CORE_RESET;
    core_event_kind[1] = 2;
    core_event_time[1] = TM_CORE_RELEASE;
    core_release_in_file = 0;
    adc_clock_run = 0;
    $display("BENCH test mode: clk_test at every clock root, %0d cycles of it, the case's stimulus unused", run_cycles);
  endfunction

  function automatic void test_mode_probes();
    if (cycle == TM_IN_RESET_PROBE)
      probe_read(A_STATUS, CK_PLAIN, 32'h0000_FF00, 32'hFFFF_FFFF);
    if (cycle == TM_ADC_RELEASE) begin
      rst_adc_n = 4'hF;
      fifo_overrun = 1;
    end
    if (cycle == TM_RUNNING_PROBE) begin
      probe_read(A_STATUS, CK_PLAIN, 32'h0000_0F00, 32'hFFFF_FFFF);
      probe_read(A_EVENTS, CK_EVENTS, EV_OVERFLOW | EV_UNDERFLOW | EV_LOST_FRAME, EV_HARDWARE | 32'hFFF8_E000);
    end
    if (cycle == TM_ADC_RESET) begin
      rst_adc_n = 4'h0;
      fifo_overrun = 0;
    end
    if (cycle == TM_CLEAR_PROBE) begin
      probe_write(A_EVENTS, EV_HARDWARE);
      probe_pause(20, 0);
      probe_read(A_STATUS, CK_PLAIN, 32'h0000_FF00, 32'hFFFF_FFFF);
      probe_read(A_EVENTS, CK_EVENTS, 32'h0, EV_HARDWARE | 32'hFFF8_E000);
    end
  endfunction

  // register model
  function automatic void model_reset();
    model_run = 1'b1;
    run_intent = 1'b1;
    model_nom_step = NOM_STEP_RESET;
    model_nom_ratio = NOM_RATIO_RESET;
    model_rate_slope = RATE_SLOPE_RESET;
    model_loop_gain = {KD_RESET, KI_RESET, KP_RESET};
    model_drift_hold = DRIFT_HOLD_RESET;
    model_errors = 32'h0;
    upper_clean = '1;
    hardware_clean = 0;
    lanes_reset_since_clear = 4'b0;
    ring_lanes_since_clear = 4'b0;
    lost_frame_since_clear = 0;
    acq_baseline_valid = 0;
  endfunction

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      A_CONTROL: return 32'h0000_0003;
      A_NOM_STEP: return 32'h00FF_FFFF;
      A_NOM_RATIO: return 32'h0000_FFFF;
      A_RATE_SLOPE: return 32'h0000_FFFF;
      A_LOOP_GAIN: return 32'h00FF_FFFF;
      A_DRIFT_HOLD: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] model_value(logic [7:0] address);
    case (address)
      A_ID: return ID_VALUE;
      A_CONTROL: return {31'h0, model_run};
      A_NOM_STEP: return {8'h0, model_nom_step};
      A_NOM_RATIO: return {16'h0, model_nom_ratio};
      A_RATE_SLOPE: return {16'h0, model_rate_slope};
      A_LOOP_GAIN: return {8'h0, model_loop_gain};
      A_DRIFT_HOLD: return {16'h0, model_drift_hold};
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit read_only(logic [7:0] address);
    return address == A_ID || address == A_STATUS || (address >= A_SKEW01 && address <= A_SLIP23);
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data);
    if ((data & ~field_mask(address)) != 0)
      upper_clean[address[3:0]] = 0;
    case (address)
      A_CONTROL: begin
        if (data[0] != model_run || data[1])
          disrupted = 1;
        if (model_run && !data[0]) begin
          idle_close_at = cycle + IDLE_DRAIN;
          idle_probe_at = cycle + 300;
        end
        if (data[0] != model_run) begin
          power_target = data[0] ? 0 : 2;
          power_reads = 0;
          power_between = 0;
        end
        model_run = data[0];
      end
      A_EVENTS: begin
        model_errors = model_errors & ~(data & EV_ERRORS);
        ring_lanes_since_clear = ring_lanes_since_clear & ~data[11:8];
        if ((data & EV_HARDWARE) == EV_HARDWARE) begin
          hardware_clean = 1;
          lanes_reset_since_clear = 4'b0;
          lost_frame_since_clear = 0;
        end else if ((data & EV_HARDWARE) != 0) begin
          hardware_clean = 0;
        end
      end
      A_NOM_STEP: model_nom_step = data[23:0];
      A_NOM_RATIO: model_nom_ratio = data[15:0];
      A_RATE_SLOPE: model_rate_slope = data[15:0];
      A_LOOP_GAIN: model_loop_gain = data[23:0];
      A_DRIFT_HOLD: begin
        model_drift_hold = data[15:0];
        drift_hold_write_cycle = cycle;
      end
      default: ;
    endcase
  endfunction

  // expected EVENTS hardware bits from what the bench has done
  function automatic void events_expectation(output logic [31:0] value, output logic [31:0] mask);
    value = 32'h0;
    value[11:8] = ring_lanes_since_clear;
    mask = 32'hFFF8_E000 | EV_UNDERFLOW | EV_RING;
    for (int lane = 0; lane < 4; lane++)
      if (!lanes_reset_since_clear[lane])
        mask[lane] = 1'b1;
    if (fifo_overrun)
      mask = mask & ~(EV_OVERFLOW | EV_UNDERFLOW);
    if (hardware_clean) begin
      mask = mask | EV_LOST_FRAME;
      value[12] = lost_frame_since_clear;
    end
  endfunction

  // the configuration decoder as the interface page gives it
  function automatic void packet_done(item_t item);
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [7:0] reserved;
    logic [7:0] address;
    logic [7:0] code;
    answer_t answer;

    opcode = item.header[31:24];
    tag = item.header[23:16];
    reserved = item.header[15:8];
    address = item.header[7:0];
    answer.has_value = 0;
    answer.value = 32'h0;
    answer.mask = 32'h0;
    answer.check = item.check;

    if (opcode != OP_WRITE && opcode != OP_READ) begin
      code = ST_BAD_OPCODE;
      model_errors = model_errors | EV_BAD_OPCODE;
    end else if (reserved != 0) begin
      code = ST_RESERVED;
      model_errors = model_errors | EV_RESERVED;
    end else if (address > A_SLIP23) begin
      code = ST_BAD_ADDRESS;
      model_errors = model_errors | EV_BAD_ADDRESS;
    end else if (opcode == OP_WRITE && read_only(address)) begin
      code = ST_READ_ONLY;
      model_errors = model_errors | EV_BAD_ADDRESS;
    end else if (opcode == OP_WRITE) begin
      code = ST_WRITE_DONE;
      model_write(address, item.data);
    end else begin
      code = ST_READ_DATA;
      answer.has_value = 1;
      if (item.check == CK_MODEL) begin
        answer.value = model_value(address);
        answer.mask = field_mask(address) | (upper_clean[address[3:0]] ? ~field_mask(address) : 32'h0);
        if (address == A_CONTROL)
          answer.value[1] = 1'b0;
      end else if (item.check == CK_EVENTS) begin
        answer.value = (item.value & ~EV_ERRORS) | model_errors;
        answer.mask = item.mask | EV_ERRORS;
      end else begin
        answer.value = item.value;
        answer.mask = item.mask;
      end
    end
    answer.header = {code, tag, 8'h00, address};
    answer_queue.push_back(answer);
  endfunction

  // items
  function automatic item_t make_item(logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
                                      logic [7:0] reserved = 8'h00);
    item_t item;
    item.header = {opcode, next_tag, reserved, address};
    next_tag = next_tag + 8'd37;
    item.data = data;
    item.has_data = opcode == OP_WRITE;
    item.check = CK_MODEL;
    item.value = 32'h0;
    item.mask = 32'h0;
    item.pause = 16'd0;
    item.hold_status = 0;
    return item;
  endfunction

  function automatic void probe_write(logic [7:0] address, logic [31:0] data);
    probe_queue.push_back(make_item(OP_WRITE, address, data));
  endfunction

  function automatic void probe_read(logic [7:0] address, logic [7:0] check = CK_MODEL,
                                     logic [31:0] value = 32'h0, logic [31:0] mask = 32'h0);
    item_t item;
    item = make_item(OP_READ, address, 32'h0);
    item.check = check;
    item.value = value;
    item.mask = mask;
    probe_queue.push_back(item);
  endfunction

  function automatic void probe_raw(logic [31:0] header, bit has_data, logic [31:0] data);
    item_t item;
    item = make_item(OP_READ, 8'h00, 32'h0);
    item.header = {header[31:24], next_tag, header[15:0]};
    item.has_data = has_data;
    item.data = data;
    item.check = CK_PLAIN;
    probe_queue.push_back(item);
  endfunction

  function automatic void probe_pause(int cycles, bit hold_status);
    item_t item;
    item = make_item(OP_READ, 8'h00, 32'h0);
    item.pause = 16'(cycles);
    item.hold_status = hold_status;
    probe_queue.push_back(item);
  endfunction

  function automatic void probe_events_read();
    logic [31:0] value;
    logic [31:0] mask;
    events_expectation(value, mask);
    probe_read(A_EVENTS, CK_EVENTS, value, mask);
  endfunction

  function automatic void probe_model_registers();
    probe_read(A_ID);
    probe_read(A_CONTROL);
    probe_read(A_NOM_STEP);
    probe_read(A_NOM_RATIO);
    probe_read(A_RATE_SLOPE);
    probe_read(A_LOOP_GAIN);
    probe_read(A_DRIFT_HOLD);
  endfunction

  // STATUS while tracking: loop track, power run, every marker seen and ADC gate open, no ADC in reset
  function automatic void probe_tracking_status(bit drift_known, bit drift_running);
    logic [31:0] value;
    logic [31:0] mask;
    value = 32'h0000_0FF2;
    mask = 32'h0000_FFFF;
    if (drift_known) begin
      mask[16] = 1'b1;
      value[16] = drift_running;
    end
    probe_read(A_STATUS, CK_PLAIN, value, mask);
  endfunction

  function automatic void event_write(logic [7:0] address, logic [31:0] data);
    event_queue.push_back(make_item(OP_WRITE, address, data));
    if (address == A_CONTROL)
      run_intent = data[0];
  endfunction

  // stimulus events on the core clock
  function automatic void core_event(int index);
    int kind;
    kind = core_event_kind[index];
    case (kind)
      1: begin
        rst_core_n = 1'b0;
        core_reset_asserted();
        release_read_address = 8'(core_event_arg[index]);
      end
      2: begin
        rst_core_n = 1'b1;
        if (in_reset) begin
          in_reset = 0;
          release_pending = 1;
          reset_release_cycle = cycle;
          disrupted = 1;
          core_released();
        end
      end
      3: event_write(8'(core_event_arg[index]), core_event_data[index]);
      4: event_write(A_CONTROL, 32'h0);
      5: event_write(A_CONTROL, 32'h1);
      6: event_write(A_CONTROL, {30'h0, 1'b1, run_intent});
      7: begin
        stream_closed = 1;
        disrupted = 1;
      end
      // This lane's delay line is due to overflow, in a cycle that depends on when the
      // design reads. The stream may stop from here on, and EVENTS must then show the
      // overflow and a loss of frame.
      11: begin
        disrupted = 1;
        ring_lanes_since_clear[core_event_arg[index] & 3] = 1;
        lost_frame_since_clear = 1;
      end
      default: ;
    endcase
  endfunction

  // With every ADC side out of reset, EVENTS reads 0 after a core reset, bit 12 too. A
  // release read of EVENTS is judged by that, and STATUS is read right behind it.
  function automatic void core_released();
    logic [31:0] value;
    logic [31:0] mask;
    bit adc_settled;
    adc_settled = rst_adc_n == 4'hF && cycle - adc_release_cycle > ADC_RELEASE_SETTLE;
    if (adc_settled) begin
      hardware_clean = 1;
      lost_frame_since_clear = 0;
    end
    if (current_active && current_is_release_read && release_read_address == A_EVENTS) begin
      events_expectation(value, mask);
      current.check = CK_EVENTS;
      current.value = value;
      current.mask = mask;
      if (adc_settled)
        probe_read(A_STATUS, CK_PLAIN, 32'h0, 32'hFFFF_F00E);
    end
  endfunction

  function automatic void core_reset_asserted();
    in_reset = 1;
    release_pending = 0;
    reset_assert_cycle = cycle;
    current_active = 0;
    current_is_release_read = 0;
    probe_queue.delete();
    answer_queue.delete();
    answer_word = 0;
    answer_wait = 0;
    status_waiting = 0;
    pause_until = 0;
    hold_until = 0;
    random_until = 0;
    model_reset();
    disrupted = 1;
    reset_close_at = cycle + RESET_DRAIN;
    power_target = -1;
  endfunction

  // the segment rule on one output word
  function automatic void stream_word(logic [EQ_DATA_W-1:0] word);
    int next_segment;
    bit continues;
    bit starts_next;

    total_words++;
    if (show_eq)
      $display("BENCH EQ %0d %h", cycle, word);
    if (cycle >= window_first && cycle <= window_last)
      window_words++;
    if (stream_broken)
      return;

    next_segment = current_segment + 1;
    continues = current_segment >= 0 && !stream_closed && stream_position < segment_end[current_segment]
                && word == expected[stream_position][EQ_DATA_W-1:0];
    starts_next = next_segment < segment_count && word == expected[segment_start[next_segment]][EQ_DATA_W-1:0];

    if (continues) begin
      stream_position++;
      segment_seen[current_segment]++;
    end else if (starts_next) begin
      if (current_segment >= 0 && stream_position < segment_end[current_segment] && !disrupted)
        fail($sformatf("segment %0d ended after %0d of %0d words with no reset, idle or reacquisition",
                       current_segment, segment_seen[current_segment],
                       segment_end[current_segment] - segment_start[current_segment]));
      current_segment = next_segment;
      stream_position = segment_start[next_segment] + 1;
      segment_seen[next_segment] = 1;
      segment_first_cycle[next_segment] = cycle;
      segments_started++;
      stream_closed = 0;
      disrupted = 0;
      stall_reported = 0;
      nom_step_at_segment = model_nom_step;
      drift_hold_at_segment = model_drift_hold;
    end else begin
      if (current_segment < 0)
        fail($sformatf("eq word before any segment: got %h, first expected %h", word,
                       segment_count > 0 ? expected[0][EQ_DATA_W-1:0] : '0));
      else if (stream_closed)
        fail($sformatf("eq word while output must be stopped (segment %0d, %0d words seen): got %h",
                       current_segment, segment_seen[current_segment], word));
      else if (stream_position >= segment_end[current_segment])
        fail($sformatf("eq word past the end of segment %0d: got %h", current_segment, word));
      else
        fail($sformatf("eq word %0d of segment %0d (line %0d): expected %h, got %h",
                       segment_seen[current_segment], current_segment, stream_position,
                       expected[stream_position][EQ_DATA_W-1:0], word));
      stream_broken = 1;
    end
    last_word_cycle = cycle;
  endfunction

  // SKEW and DEPTH against the frame markers of the case
  function automatic bit has_marker(int lane, int word);
    for (int i = 0; i < marker_count[lane]; i++)
      if (markers[lane][i] == word)
        return 1;
    return 0;
  endfunction

  function automatic void skew_depth_check(logic [31:0] depth23);
    int skew [4];
    int depth [4];
    int reference;
    int minimum;
    bit paired;
    longint step;
    longint offset;
    longint first [4];

    skew[0] = int'(skew01_value[10:0]);
    skew[1] = int'(skew01_value[26:16]);
    skew[2] = int'(skew23_value[10:0]);
    skew[3] = int'(skew23_value[26:16]);
    depth[0] = int'(depth01_value[7:0]);
    depth[1] = int'(depth01_value[23:16]);
    depth[2] = int'(depth23[7:0]);
    depth[3] = int'(depth23[23:16]);

    minimum = skew[0];
    reference = 0;
    for (int lane = 1; lane < 4; lane++)
      if (skew[lane] < minimum) begin
        minimum = skew[lane];
        reference = lane;
      end
    if (minimum != 0)
      fail($sformatf("SKEW: no lane reads 0 (%0d %0d %0d %0d)", skew[0], skew[1], skew[2], skew[3]));
    for (int lane = 0; lane < 4; lane++)
      if (skew[lane] > SKEW_LIMIT_BLOCKS)
        fail($sformatf("SKEW: lane %0d reads %0d blocks, above the limit %0d", lane, skew[lane], SKEW_LIMIT_BLOCKS));

    // a lane ahead by dB blocks saw its marker dB/2 words before the reference lane
    paired = 0;
    for (int i = 0; i < marker_count[reference] && !paired; i++) begin
      paired = 1;
      for (int lane = 0; lane < 4; lane++)
        if (skew[lane][0] || !has_marker(lane, markers[reference][i] - skew[lane] / 2))
          paired = 0;
    end
    if (!paired)
      fail($sformatf("SKEW %0d %0d %0d %0d matches no set of frame markers in the ADC data",
                     skew[0], skew[1], skew[2], skew[3]));

    step = (longint'(P - 1) << 24) + longint'(nom_step_at_segment);
    for (int lane = 0; lane < 4; lane++) begin
      offset = longint'(skew[lane]) * step;
      first[lane] = ((offset >> 24) + ((offset >> 24) & 1)) / 2;
    end
    for (int lane = 0; lane < 4; lane++) begin
      longint predicted;
      longint difference;
      if (depth[lane] < 1 || depth[lane] > RING_WORDS - RING_GUARD)
        fail($sformatf("DEPTH: lane %0d reads %0d words", lane, depth[lane]));
      predicted = (first[lane] >> 3) - (first[reference] >> 3);
      difference = longint'(depth[lane] - depth[reference]) - predicted;
      if (difference > 3 || difference < -3)
        fail($sformatf("DEPTH: lane %0d reads %0d and reference lane %0d reads %0d, about %0d words apart expected",
                       lane, depth[lane], reference, depth[reference], predicted));
    end
  endfunction

  // Until the drift trackers run, every lane adds the NCO's step to its own seed phase, so
  // it is at most one carry ahead: 0 or 1, never less than a lane with a smaller seed phase,
  // and 0 for a lane of skew 0. Later a lane moves only by its own drift, which in these
  // cases stays well inside SLIP_LIMIT samples.
  function automatic void slip_check(int first_lane, logic [31:0] value, bit before_drift);
    int slip [2];
    int skew [2];
    logic [23:0] phase [2];
    logic [31:0] skew_value;

    slip[0] = int'($signed(value[11:0]));
    slip[1] = int'($signed(value[27:16]));
    skew_value = first_lane == 0 ? skew01_value : skew23_value;
    skew[0] = int'(skew_value[10:0]);
    skew[1] = int'(skew_value[26:16]);
    for (int i = 0; i < 2; i++) begin
      phase[i] = 24'(longint'(skew[i]) * longint'(nom_step_at_segment));
      if (slip[i] > SLIP_LIMIT || slip[i] < -SLIP_LIMIT)
        fail($sformatf("SLIP: lane %0d reads %0d samples", first_lane + i, slip[i]));
    end
    if (!before_drift)
      return;
    for (int i = 0; i < 2; i++) begin
      if (slip[i] < 0 || slip[i] > 1 || (skew[i] == 0 && slip[i] != 0))
        fail($sformatf("SLIP: lane %0d reads %0d before the drift trackers run (skew %0d)",
                       first_lane + i, slip[i], skew[i]));
    end
    if ((phase[0] > phase[1] && slip[0] < slip[1]) || (phase[1] > phase[0] && slip[1] < slip[0])
        || (phase[0] == phase[1] && slip[0] != slip[1]))
      fail($sformatf("SLIP: lanes %0d and %0d read %0d and %0d with seed phases %h and %h",
                     first_lane, first_lane + 1, slip[0], slip[1], phase[0], phase[1]));
  endfunction

  // Entering idle, STATUS reads power state 1 and then 2, with every ADC gate closed, and
  // leaving it 3 and then 0, with every gate open again. The loop is in acquisition throughout.
  function automatic void power_check(logic [31:0] value);
    int state;
    int between;
    state = int'(value[3:2]);
    between = power_target == 2 ? 1 : 3;
    if (power_target < 0)
      return;
    if (state != between && state != power_target) begin
      fail($sformatf("STATUS reads power state %0d on the way to %0d", state, power_target));
      power_target = -1;
      return;
    end
    if (state != 0 && value[1:0] != 2'd0)
      fail($sformatf("STATUS reads loop state %0d in power state %0d", value[1:0], state));
    if (state == between) begin
      power_between = 1;
      return;
    end
    if (!power_between)
      fail($sformatf("STATUS reads power state %0d with no transition seen", state));
    if (value[11:8] != (state == 2 ? 4'h0 : 4'hF))
      fail($sformatf("STATUS reads ADC gates %b in power state %0d", value[11:8], state));
    power_target = -1;
  endfunction

  function automatic void judge_value(answer_t answer, logic [31:0] value);
    logic [15:0] expected_count_value;
    if (((value ^ answer.value) & answer.mask) != 0)
      fail($sformatf("read of register 0x%02h: expected %h under mask %h, got %h",
                     answer.header[7:0], answer.value, answer.mask, value));
    case (answer.check)
      CK_ACQ_AFTER_RESET:
        if (value[15:0] > 1)
          fail($sformatf("ACQUISITIONS reads %0d right after reset", value[15:0]));
      CK_ACQ: begin
        if (!acq_baseline_valid) begin
          acq_baseline_valid = 1;
          acq_baseline = value[15:0];
          acq_baseline_segments = segments_started;
        end else begin
          expected_count_value = acq_baseline + 16'(segments_started - acq_baseline_segments);
          if (value[15:0] != expected_count_value)
            fail($sformatf("ACQUISITIONS reads %0d, expected %0d (%0d then, %0d new acquisitions seen)",
                           value[15:0], expected_count_value, acq_baseline, segments_started - acq_baseline_segments));
        end
      end
      CK_SKEW01: skew01_value = value;
      CK_SKEW23: skew23_value = value;
      CK_DEPTH01: depth01_value = value;
      CK_DEPTH23: skew_depth_check(value);
      CK_SLIP01: slip_check(0, value, 1);
      CK_SLIP23: slip_check(2, value, 1);
      CK_SLIP01_DRIFT: slip_check(0, value, 0);
      CK_SLIP23_DRIFT: slip_check(2, value, 0);
      CK_POWER: power_check(value);
      default: ;
    endcase
  endfunction

  // one status word at the rising edge
  function automatic void status_word(logic [31:0] word);
    answer_t answer;
    if (answer_queue.size() == 0) begin
      fail($sformatf("status word %h with no request waiting", word));
      return;
    end
    answer = answer_queue[0];
    if (answer_word == 0) begin
      if (word != answer.header)
        fail($sformatf("status header: expected %h, got %h", answer.header, word));
      if (answer.has_value && word[31:24] == ST_READ_DATA)
        answer_word = 1;
      else
        void'(answer_queue.pop_front());
    end else begin
      judge_value(answer, word);
      void'(answer_queue.pop_front());
      answer_word = 0;
    end
    answer_wait = 0;
    if (answer_word == 0)
      last_answer_cycle = cycle;
  endfunction

  // sampling at the rising edge of clk_core
  function automatic void sample_cycle();
    bit settled_reset;
    bit reset_window;
    bit data_expected;

    // outputs mean nothing until the power-on reset has acted
    if (cycle < RESET_SETTLE)
      return;

    settled_reset = in_reset && cycle - reset_assert_cycle >= RESET_SETTLE;
    reset_window = in_reset && !settled_reset;
    if (settled_reset) begin
      if (cfg_ready)
        fail("cfg_ready is 1 while rst_core_n is asserted");
      if (sts_valid)
        fail("sts_valid is 1 while rst_core_n is asserted");
      if (eq_valid)
        fail("eq_valid is 1 while rst_core_n is asserted");
    end

    // configuration words
    data_expected = current_active && current_word == 1;
    if (show_cfg && cfg_valid && cfg_ready)
      $display("BENCH CFG %0d %h", cycle, cfg_data);
    if (show_cfg && sts_valid && sts_ready)
      $display("BENCH STS %0d %h", cycle, sts_data);
    if (cfg_valid && cfg_ready) begin
      if (in_reset && cycle - reset_assert_cycle >= 2)
        fail($sformatf("configuration word %h taken while rst_core_n is asserted", cfg_data));
      if (current_word == 0 && current.has_data) begin
        current_word = 1;
        data_wait_reported = 0;
      end else begin
        packet_done(current);
        current_active = 0;
        current_word = 0;
      end
      if (current_is_release_read) begin
        current_is_release_read = 0;
        release_pending = 0;
      end
    end else if (cfg_valid && data_expected && !data_wait_reported) begin
      fail($sformatf("write data word %h not taken in the cycle after its header", cfg_data));
      data_wait_reported = 1;
    end

    if (cfg_ready && sts_valid && !sts_ready && !data_expected && !reset_window)
      fail("cfg_ready is 1 while a status word is waiting");

    if (cfg_valid && !cfg_ready && !in_reset && current_word == 0) begin
      if (current_is_release_read) begin
        if (cycle - reset_release_cycle > RELEASE_ACCEPT_MAX)
          fail($sformatf("no configuration word taken within %0d cycles of the reset release", RELEASE_ACCEPT_MAX));
      end else if (answer_queue.size() == 0 && !sts_valid
                   && cycle - current_offer_cycle > ACCEPT_MAX && cycle - last_answer_cycle > ACCEPT_MAX) begin
        fail($sformatf("cfg_ready stayed 0 for %0d cycles with no answer waiting", ACCEPT_MAX));
        current_offer_cycle = cycle;
      end
    end

    // status words
    if (status_waiting && !(sts_valid && sts_data == status_waiting_data))
      fail($sformatf("status word %h withdrawn or changed before it was taken", status_waiting_data));
    status_waiting = 0;
    if (sts_valid && !in_reset) begin
      if (sts_ready) begin
        status_word(sts_data);
      end else begin
        status_waiting = 1;
        status_waiting_data = sts_data;
        if (answer_queue.size() == 0)
          fail($sformatf("status word %h offered with no request waiting", sts_data));
      end
    end
    if (answer_queue.size() != 0 && !sts_valid && sts_ready) begin
      answer_wait++;
      if (answer_wait == ANSWER_MAX)
        fail($sformatf("no status answer within %0d cycles (expected %h)", ANSWER_MAX, answer_queue[0].header));
    end

    // eq_data and sts_data change only with a new word
    if (in_reset) begin
      eq_hold_valid = 0;
      sts_hold_valid = 0;
    end else begin
      if (eq_hold_valid && !eq_valid && eq_data !== eq_last)
        fail($sformatf("eq_data changed from %h to %h with eq_valid low", eq_last, eq_data));
      if (sts_hold_valid && !sts_valid && sts_data !== sts_last)
        fail($sformatf("sts_data changed from %h to %h with sts_valid low", sts_last, sts_data));
      eq_hold_valid = 1;
      sts_hold_valid = 1;
    end
    eq_last = eq_data;
    sts_last = sts_data;

    // output words
    if (cycle == reset_close_at || cycle == idle_close_at)
      stream_closed = 1;
    if (eq_valid && !settled_reset)
      stream_word(eq_data);
    if (current_segment >= 0 && !stream_closed && !disrupted && !stall_reported && !stream_broken
        && stream_position < segment_end[current_segment] && cycle < adc_end_cycle
        && cycle - last_word_cycle > WORD_GAP_MAX) begin
      fail($sformatf("no eq word for %0d cycles in segment %0d after %0d words", WORD_GAP_MAX,
                     current_segment, segment_seen[current_segment]));
      stall_reported = 1;
    end
  endfunction

  // probes started by the bench between the case events
  function automatic void plan_probes();
    int since;

    // reset values, once the release read is answered
    if (!in_reset && !release_pending && reset_release_cycle >= 0 && cycle == reset_release_cycle + 20) begin
      // SLIP first, because a quick acquisition can reach m0 within the probe
      if (quiet(60)) begin
        probe_read(A_SLIP01, CK_PLAIN, 32'h0, 32'hFFFF_FFFF);
        probe_read(A_SLIP23, CK_PLAIN, 32'h0, 32'hFFFF_FFFF);
        probe_read(A_STATUS, CK_PLAIN, 32'h0, 32'h0000_000E);
        probe_read(A_ACQUISITIONS, CK_ACQ_AFTER_RESET);
        probe_model_registers();
        probe_events_read();
      end else begin
        note("reset values not read, a case event is near");
      end
    end

    // a settled segment: status, skew, depth, counters, then clear EVENTS
    if (current_segment >= 0 && !tracking_probe_done[current_segment] && !disrupted && !stream_broken) begin
      since = cycle - segment_first_cycle[current_segment];
      if (since >= 40 && since < 600 && quiet(PROBE_QUIET) && !current_active && probe_queue.size() == 0) begin
        tracking_probe_done[current_segment] = 1;
        tracking_probes++;
        probe_pause(1, 1);
        probe_write(A_EVENTS, 32'h0);
        probe_tracking_status(drift_hold_at_segment >= 1000 && cycle - drift_hold_write_cycle > 4000, 0);
        probe_model_registers();
        probe_read(A_SKEW01, CK_SKEW01, 32'h0, 32'h0);
        probe_read(A_SKEW23, CK_SKEW23, 32'h0, 32'h0);
        probe_read(A_DEPTH01, CK_DEPTH01, 32'h0, 32'h0);
        probe_read(A_DEPTH23, CK_DEPTH23, 32'h0, 32'h0);
        if (drift_hold_at_segment >= 1000 && cycle - drift_hold_write_cycle > 4000) begin
          probe_read(A_SLIP01, CK_SLIP01, 32'h0, 32'hF000_F000);
          probe_read(A_SLIP23, CK_SLIP23, 32'h0, 32'hF000_F000);
        end else begin
          probe_read(A_SLIP01, CK_SLIP01_DRIFT, 32'h0, 32'hF000_F000);
          probe_read(A_SLIP23, CK_SLIP23_DRIFT, 32'h0, 32'hF000_F000);
        end
        probe_read(A_ACQUISITIONS, CK_ACQ);
        probe_events_read();
        probe_write(A_EVENTS, 32'hFFFF_FFFF);
        probe_read(A_EVENTS, CK_EVENTS, 32'h0, 32'hFFF8_FFFF);
      end else if (since == 600) begin
        tracking_probe_done[current_segment] = 1;
        note($sformatf("segment %0d not probed, case events too close", current_segment));
      end
    end

    if (test_mode_run)
      test_mode_probes();

    // STATUS through a power transition, one read at a time
    if (power_target >= 0 && !current_active && probe_queue.size() == 0 && answer_queue.size() == 0
        && event_queue.size() == 0 && !release_pending) begin
      if (power_reads == POWER_POLL_MAX) begin
        fail($sformatf("power state %0d not reached in %0d reads of STATUS", power_target, POWER_POLL_MAX));
        power_target = -1;
      end else begin
        probe_read(A_STATUS, CK_POWER);
        power_reads++;
      end
    end

    // malformed packets and waiting requests, once in the config run
    if (test_name == "config" && !test_mode_run && !config_sequence_done && tracking_probes > 0 && current_segment >= 0
        && !disrupted && cycle - segment_first_cycle[current_segment] >= 300
        && quiet(1200) && !current_active && probe_queue.size() == 0) begin
      config_sequence_done = 1;
      config_sequence();
    end

    // idle reached: power state idle and every ADC gate closed
    if (cycle == idle_probe_at) begin
      if (!model_run && quiet(100) && !current_active) begin
        probe_read(A_ID);
        probe_read(A_STATUS, CK_PLAIN, 32'h0000_0008, 32'h0000_0F0C);
        probe_read(A_CONTROL);
      end else begin
        note("idle state not read, a case event is near");
      end
    end

    // A read just before an ADC reset must answer with the value it found, however long
    // its answer waits, so the answer is held past the loss of frame.
    if (cycle == adc_pre_probe_at) begin
      if (current_segment >= 0 && tracking_probe_done[current_segment] && !disrupted && !stream_broken
          && quiet(ADC_PRE_HOLD + 20) && !current_active && probe_queue.size() == 0 && event_queue.size() == 0
          && answer_queue.size() == 0) begin
        hold_until = cycle + ADC_PRE_HOLD;
        probe_tracking_status(0, 0);
      end else begin
        note("STATUS not read before the ADC reset, the stream is disrupted or the port is busy");
      end
    end

    // In idle a lane's core branch is gated again once its ADC reset has been released, so
    // its status pin holds what it took in the last open cycle: ADC side in reset. It reads
    // so until leaving idle opens the lanes' core gates.
    if (cycle == idle_release_probe_at) begin
      if (!model_run && quiet(100) && !current_active && event_queue.size() == 0)
        probe_read(A_STATUS, CK_PLAIN, 32'(1 << (12 + idle_release_lane)) | 32'h0000_0008, 32'h0000_FF0C);
      else
        note("STATUS after the ADC release in idle not read, a case event is near");
    end

    // An ADC domain in reset shows in STATUS. In run mode the loop is back in acquisition
    // with no marker seen, because the lane in reset keeps clearing them.
    if (cycle == adc_probe_at) begin
      if (!in_reset && !release_pending && !current_active && event_queue.size() == 0) begin
        if (model_run && run_intent)
          probe_read(A_STATUS, CK_PLAIN, 32'(1 << (12 + adc_probe_lane)) | 32'h0000_0F00, 32'hFFFF_FFFF);
        else
          probe_read(A_STATUS, CK_PLAIN, 32'(1 << (12 + adc_probe_lane)), 32'(1 << (12 + adc_probe_lane)));
      end else begin
        note("ADC reset state not read, the configuration port is busy");
      end
    end

    // near the end: events since the last clear and the acquisition count
    if (!late_probe_done && !test_mode_run && cycle == run_cycles - 400) begin
      late_probe_done = 1;
      if (quiet(350) && !current_active && event_queue.size() == 0) begin
        bit tracking;
        tracking = current_segment >= 0 && !disrupted && !stream_closed && !stream_broken
                   && stream_position < segment_end[current_segment] && tracking_probe_done[current_segment];
        probe_pause(6, 1);
        probe_events_read();
        if (tracking) begin
          since = cycle - segment_first_cycle[current_segment];
          probe_tracking_status(cycle - drift_hold_write_cycle > 4000
                                && since > 2 * int'(drift_hold_at_segment) + 100,
                                1);
          probe_read(A_ACQUISITIONS, CK_ACQ);
          probe_read(A_SLIP01, CK_SLIP01_DRIFT, 32'h0, 32'hF000_F000);
          probe_read(A_SLIP23, CK_SLIP23_DRIFT, 32'h0, 32'hF000_F000);
        end
      end else begin
        note("late probe skipped, a case event is near");
      end
    end
  endfunction

  // malformed and unknown packets while sts_ready is held low, then register writes
  function automatic void config_sequence();
    logic [23:0] loop_gain;
    logic [23:0] nom_step;
    logic [15:0] nom_ratio;
    logic [15:0] rate_slope;
    logic [15:0] drift_hold;

    // requests queue up behind answers that wait
    probe_pause(1, 1);
    hold_until = cycle + 60;

    // A data word whose top byte is the write opcode must not be taken for a header.
    probe_write(A_EVENTS, 32'h0100_0000);
    probe_write(A_EVENTS, 32'h0100_0000);
    probe_read(A_ID);
    probe_raw({8'h00, 8'h00, 8'h00, A_ID}, 0, 32'h0);
    probe_raw({8'h03, 8'h00, 8'h00, A_CONTROL}, 0, 32'h0);
    probe_raw({8'hFF, 8'h00, 8'h00, A_NOM_STEP}, 0, 32'h0);
    probe_raw({8'h81, 8'h00, 8'h00, A_LOOP_GAIN}, 0, 32'h0);
    probe_read(A_ID);
    probe_read(A_LOOP_GAIN);
    probe_events_read();
    probe_write(A_EVENTS, EV_BAD_OPCODE);
    probe_raw({OP_READ, 8'h00, 8'h5A, A_ID}, 0, 32'h0);
    probe_raw({OP_WRITE, 8'h00, 8'h01, A_LOOP_GAIN}, 1, 32'h0012_3456);
    probe_raw({OP_WRITE, 8'h00, 8'h80, A_NOM_STEP}, 1, 32'h00AB_CDEF);
    probe_read(A_LOOP_GAIN);
    probe_read(A_NOM_STEP);
    probe_events_read();
    probe_write(A_EVENTS, EV_RESERVED);
    probe_raw({OP_READ, 8'h00, 8'h00, 8'h11}, 0, 32'h0);
    probe_raw({OP_READ, 8'h00, 8'h00, 8'h10}, 0, 32'h0);
    probe_raw({OP_READ, 8'h00, 8'h00, 8'hFF}, 0, 32'h0);
    probe_raw({OP_WRITE, 8'h00, 8'h00, 8'h20}, 1, 32'hDEAD_BEEF);
    probe_raw({OP_WRITE, 8'h00, 8'h00, 8'h81}, 1, 32'h0000_0007);
    probe_events_read();
    probe_write(A_EVENTS, EV_BAD_ADDRESS);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_ID}, 1, 32'h0000_0000);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_STATUS}, 1, 32'hFFFF_FFFF);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_SKEW01}, 1, 32'h0000_0001);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_SKEW23}, 1, 32'h0000_0001);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_DEPTH01}, 1, 32'h0000_0001);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_DEPTH23}, 1, 32'h0000_0001);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_ACQUISITIONS}, 1, 32'h0000_1234);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_SLIP01}, 1, 32'h0000_0001);
    probe_raw({OP_WRITE, 8'h00, 8'h00, A_SLIP23}, 1, 32'h0000_0001);
    probe_read(A_ID);
    probe_read(A_ACQUISITIONS, CK_ACQ);
    probe_events_read();

    // one error bit cleared at a time
    probe_raw({8'h00, 8'h00, 8'h00, A_ID}, 0, 32'h0);
    probe_raw({OP_READ, 8'h00, 8'h01, A_ID}, 0, 32'h0);
    probe_raw({OP_READ, 8'h00, 8'h00, 8'h40}, 0, 32'h0);
    probe_events_read();
    probe_write(A_EVENTS, EV_RESERVED);
    probe_events_read();
    probe_write(A_EVENTS, 32'h0);
    probe_events_read();
    probe_write(A_EVENTS, EV_BAD_OPCODE | EV_BAD_ADDRESS);
    probe_events_read();

    // registers take writes and keep field widths; the old values go back before the next acquisition
    loop_gain = model_loop_gain;
    nom_step = model_nom_step;
    nom_ratio = model_nom_ratio;
    rate_slope = model_rate_slope;
    drift_hold = model_drift_hold;
    probe_write(A_NOM_STEP, 32'h5AA5_C33C);
    probe_write(A_NOM_RATIO, 32'h0000_8421);
    probe_write(A_RATE_SLOPE, 32'hFFFF_C003);
    probe_write(A_LOOP_GAIN, 32'h0081_7F01);
    probe_write(A_DRIFT_HOLD, 32'h0000_0003);
    probe_write(A_CONTROL, 32'hFFFF_FFFD);
    probe_model_registers();
    probe_pause(200, 0);
    probe_read(A_NOM_STEP);
    probe_read(A_LOOP_GAIN);
    probe_write(A_NOM_STEP, {8'h0, nom_step});
    probe_write(A_NOM_RATIO, {16'h0, nom_ratio});
    probe_write(A_RATE_SLOPE, {16'h0, rate_slope});
    probe_write(A_LOOP_GAIN, {8'h0, loop_gain});
    probe_write(A_DRIFT_HOLD, {16'h0, drift_hold});
    probe_write(A_CONTROL, 32'h0000_0001);
    probe_model_registers();

    // sts_ready at random for the rest of the sequence
    random_until = cycle + 1000;
    for (int i = 0; i < 8; i++) begin
      probe_read(A_ID);
      probe_raw({8'h7E, 8'h00, 8'h00, A_ID}, 0, 32'h0);
      probe_read(A_DRIFT_HOLD);
    end
    probe_events_read();
    probe_write(A_EVENTS, EV_ERRORS);
    probe_events_read();
  endfunction

  // driving at the falling edge of clk_core
  function automatic void drive_cycle();
    while (core_event_next < core_event_count && core_event_time[core_event_next] <= cycle) begin
      core_event(core_event_next);
      core_event_next++;
    end

    // power-on reset unless the case releases it
    if (!core_release_in_file && cycle == INIT_CORE_RELEASE && in_reset) begin
      rst_core_n = 1'b1;
      in_reset = 0;
      release_pending = 1;
      reset_release_cycle = cycle;
    end

    // The release read waits at the port from inside the reset until it is taken. It
    // reads ID unless the case's reset event names another register.
    if (!current_active && (in_reset || release_pending) && cycle - reset_assert_cycle >= RESET_SETTLE) begin
      current = make_item(OP_READ, release_read_address, 32'h0);
      current_active = 1;
      current_is_release_read = 1;
      current_word = 0;
      current_offer_cycle = cycle;
    end

    if (!in_reset)
      plan_probes();

    // next packet: case events first, then the bench's own
    if (!current_active && !in_reset && !release_pending && cycle >= pause_until) begin
      if (event_queue.size() != 0) begin
        current = event_queue.pop_front();
        current_active = 1;
      end else if (probe_queue.size() != 0) begin
        current = probe_queue.pop_front();
        if (current.pause != 0) begin
          pause_until = cycle + int'(current.pause);
          if (current.hold_status && hold_until < cycle + 12)
            hold_until = cycle + 12;
        end else begin
          current_active = 1;
        end
      end
      current_word = 0;
      current_offer_cycle = cycle;
    end

    cfg_valid = current_active;
    cfg_data = !current_active ? 32'h0 : current_word == 0 ? current.header : current.data;

    // sts_ready: held low for a while, random in the config run, else 1
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (in_reset)
      sts_ready = 1'b0;
    else if (cycle < hold_until)
      sts_ready = 1'b0;
    else if (cycle < random_until)
      sts_ready = lfsr[0] | lfsr[3];
    else
      sts_ready = 1'b1;
  endfunction

  // end of the run
  function automatic void final_checks();
    int figure;

    if (current_active || answer_queue.size() != 0 || event_queue.size() != 0)
      fail($sformatf("configuration traffic still open at the end (%0d answers waiting)", answer_queue.size()));
    for (int s = 0; s < segment_count; s++) begin
      $display("BENCH segment %0d: %0d of %0d words, first at cycle %0d", s, segment_seen[s],
               segment_end[s] - segment_start[s], segment_first_cycle[s]);
      if (segment_seen[s] == 0 && !stream_broken)
        fail($sformatf("segment %0d never started", s));
    end
    if (current_segment >= 0 && !stream_closed && !disrupted && !stream_broken
        && stream_position < segment_end[current_segment] && cycle < adc_end_cycle
        && cycle - last_word_cycle > WORD_GAP_MAX)
      fail($sformatf("the last segment stopped at cycle %0d with ADC data still arriving", last_word_cycle));
    if (test_name == "config" && !test_mode_run && !config_sequence_done)
      fail("the configuration sequence found no quiet tracking period to run in");
    if (tracking_probes == 0 && segment_count > 0)
      fail("no segment could be probed for status, skew and depth");
    if (lfsr == 16'h0)
      fail("sts_ready pattern generator stuck");

    if (test_name == "workload") begin
      figure = int'((longint'(window_words) * (P / 2) * 1000 * 2 + (window_last - window_first + 1))
                    / (2 * longint'(window_last - window_first + 1)));
      $display("FIGURE symbols_per_kcycle %0d", figure);
      $display("FIGURE samples_per_cycle %0d", P);
    end
    $display("BENCH %0d eq words, %0d probes, %0d notes", total_words, tracking_probes, notes);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in run %s", fails, test_name);
    end
    $finish;
  endtask

  // clocks
  task automatic core_clock();
    int low_ps;
    int high_ps;
    low_ps = core_period_ps / 2;
    high_ps = core_period_ps - low_ps;
    forever begin
      #(low_ps * 1ps) clk_core = 1'b1;
      #(high_ps * 1ps) clk_core = 1'b0;
    end
  endtask

  task automatic test_clock();
    forever begin
      #((TEST_PERIOD_PS / 2) * 1ps) clk_test = 1'b1;
      #((TEST_PERIOD_PS / 2) * 1ps) clk_test = 1'b0;
    end
  endtask

  task automatic adc_clock();
    int low_ps;
    int high_ps;
    low_ps = adc_period_ps / 2;
    high_ps = adc_period_ps - low_ps;
    for (int word = 0; adc_clock_run; word++) begin
      // an event of kind 10 holds the clock low before the edge that captures this word
      if (word == adc_hold_word)
        #((adc_hold_periods * adc_period_ps) * 1ps);
      #(low_ps * 1ps) clk_adc = 1'b1;
      #(high_ps * 1ps) clk_adc = 1'b0;
    end
    adc_clock_done = 1;
  endtask

  // ADC words and ADC resets, one word a clk_adc cycle; the clocks stop when the data ends
  task automatic adc_driver();
    logic [ADC_WORD_W:0] word;
    int release_word;
    for (int index = 0; ; index++) begin
      for (int lane = 0; lane < 4; lane++)
        if (!adc_release_in_file[lane] && index == initial_adc_release)
          rst_adc_n[lane] = 1'b1;
      while (adc_event_next < adc_event_count && adc_event_time[adc_event_next] <= index) begin
        if (adc_event_kind[adc_event_next] == 8) begin
          rst_adc_n[adc_event_lane[adc_event_next]] = 1'b0;
          if (index > 0) begin
            lanes_reset_since_clear[adc_event_lane[adc_event_next]] = 1;
            lost_frame_since_clear = 1;
            disrupted = 1;
            release_word = -1;
            for (int i = adc_event_next + 1; i < adc_event_count; i++)
              if (adc_event_lane[i] == adc_event_lane[adc_event_next] && adc_event_kind[i] == 9) begin
                release_word = adc_event_time[i];
                break;
              end
            if (release_word < 0 || adc_word_cycle(release_word) - cycle >= 40) begin
              adc_probe_at = cycle + 20;
              adc_probe_lane = adc_event_lane[adc_event_next];
            end
          end
        end else begin
          rst_adc_n[adc_event_lane[adc_event_next]] = 1'b1;
          adc_release_cycle = cycle;
          if (index > 0 && !in_reset)
            probe_read(A_ID);
          if (index > 0 && !model_run && !run_intent && idle_probe_at >= 0 && cycle > idle_probe_at) begin
            idle_release_probe_at = cycle + 40;
            idle_release_lane = adc_event_lane[adc_event_next];
          end
        end
        adc_event_next++;
      end
      if (index >= adc_count) begin
        adc_clock_run = 0;
        adc_data[0] = '0;
        adc_data[1] = '0;
        adc_data[2] = '0;
        adc_data[3] = '0;
        adc_frame = 4'b0;
        break;
      end
      for (int lane = 0; lane < 4; lane++) begin
        word = adc_word(lane, index);
        adc_data[lane] = word[ADC_DATA_W-1:0];
        adc_frame[lane] = word[ADC_DATA_W];
      end
      @(negedge clk_adc);
    end
  endtask

  task automatic core_loop();
    int drain;
    drain = 0;
    forever begin
      drive_cycle();
      if (test_mode_run)
        @(posedge clk_test);
      else
        @(posedge clk_core);
      sample_cycle();
      if (fails >= FAIL_LIMIT) begin
        $display("BENCH FAIL stopped after %0d failures", fails);
        finish_run();
      end
      if (cycle >= run_cycles) begin
        if ((!current_active && answer_queue.size() == 0 && event_queue.size() == 0) || drain == DRAIN_MAX) begin
          final_checks();
          return;
        end
        drain++;
      end
      if (test_mode_run)
        @(negedge clk_test);
      else
        @(negedge clk_core);
      cycle++;
    end
  endtask

  task automatic watchdog(int index, int cycles);
    longint limit_ps;
    limit_ps = (longint'(cycles) + DRAIN_MAX + 1000) * longint'(bench_period_ps);
    #(limit_ps * 1ps);
    if (case_index == index) begin
      fail("watchdog: the run did not end in time");
      finish_run();
    end
  endtask

  // bench state at the start of each case, as at time 0
  function automatic void start_state();
    rst_core_n = 1'b0;
    rst_adc_n = 4'b0;
    adc_data[0] = '0;
    adc_data[1] = '0;
    adc_data[2] = '0;
    adc_data[3] = '0;
    adc_frame = 4'b0;
    cfg_valid = 1'b0;
    cfg_data = 32'h0;
    sts_ready = 1'b0;

    cycle = 0;
    adc_clock_run = 1;
    adc_clock_done = 0;
    in_reset = 1;
    release_pending = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = -1;
    release_read_address = A_ID;
    adc_release_cycle = -100000;
    core_event_next = 0;
    adc_event_next = 0;
    event_queue.delete();
    probe_queue.delete();
    answer_queue.delete();
    current_active = 0;
    current_is_release_read = 0;
    current_word = 0;
    current_offer_cycle = 0;
    data_wait_reported = 0;
    pause_until = 0;
    hold_until = 0;
    random_until = 0;
    lfsr = 16'hACE1;
    answer_word = 0;
    answer_wait = 0;
    last_answer_cycle = 0;
    status_waiting = 0;
    status_waiting_data = 32'h0;
    next_tag = 8'h11;
    current_segment = -1;
    stream_position = 0;
    stream_closed = 0;
    disrupted = 0;
    last_word_cycle = 0;
    stall_reported = 0;
    stream_broken = 0;
    reset_close_at = -1;
    idle_close_at = -1;
    window_words = 0;
    total_words = 0;
    tracking_probes = 0;
    late_probe_done = 0;
    config_sequence_done = 0;
    idle_probe_at = -1;
    idle_release_probe_at = -1;
    idle_release_lane = 0;
    adc_probe_at = -1;
    adc_probe_lane = 0;
    adc_pre_probe_at = -1;
    power_target = -1;
    power_reads = 0;
    power_between = 0;
    fifo_overrun = 0;
    eq_hold_valid = 0;
    sts_hold_valid = 0;
    eq_last = '0;
    sts_last = 32'h0;
    segments_started = 0;
    acq_baseline = 16'h0;
    acq_baseline_segments = 0;
    skew01_value = 32'h0;
    skew23_value = 32'h0;
    depth01_value = 32'h0;
    drift_hold_write_cycle = -100000;
    window_first = 0;
    window_last = 0;
    run_cycles = 1000;
    adc_period_ps = 2133;
    model_reset();
    nom_step_at_segment = model_nom_step;
    drift_hold_at_segment = model_drift_hold;
  endfunction

  // One case from reset to its end. A later case of the run starts on a falling edge of
  // clk_core with clk_adc low, which is the phase of time 0 that the model assumes, and
  // with every reset asserted. The design keeps whatever state the last case left.
  task automatic play_case(string name);
    test_name = name;
    case_dir = {case_root, "/", name};
    start_state();
    load_case();
    if (test_mode_run)
      test_mode_setup();
    if (fails != 0)
      finish_run();

    fork
      watchdog(case_index, run_cycles);
    join_none
    if (!test_mode_run)
      fork
        adc_clock();
        adc_driver();
      join_none
    core_loop();
  endtask

  initial begin
    string later;
    int from;

    clk_core = 1'b0;
    clk_adc = 1'b0;
    clk_test = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fails = 0;
    notes = 0;
    finished = 0;
    case_index = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("variant=%s", variant))
      variant = "";
    test_mode_run = variant == "test_mode";
    if (variant != "" && !test_mode_run)
      fail($sformatf("unknown +variant=%s", variant));
    test_mode = test_mode_run;
    show_eq = $test$plusargs("show_eq");
    show_cfg = $test$plusargs("show_cfg");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_period_ps = int'(period_ns * 1000.0);
    if (core_period_ps < 100)
      fail($sformatf("+period_ns=%f is too short", period_ns));
    bench_period_ps = test_mode_run ? TEST_PERIOD_PS : core_period_ps;
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";

    // +then=NAME[,NAME] plays more cases after the first, in the same run
    case_names.push_back(test_name);
    if ($value$plusargs("then=%s", later)) begin
      from = 0;
      for (int i = 0; i <= later.len(); i++)
        if (i == later.len() || later[i] == ",") begin
          if (i > from)
            case_names.push_back(later.substr(from, i - 1));
          from = i + 1;
        end
      if (test_mode_run)
        fail("+then cannot follow a test-mode run");
    end

    fork
      core_clock();
      test_clock();
    join_none
    for (int i = 0; i < case_names.size(); i++) begin
      if (i > 0) begin
        wait (adc_clock_done);
        @(negedge clk_core);
        $display("BENCH next case %s at %0t", case_names[i], $realtime);
      end
      case_index = i;
      play_case(case_names[i]);
    end
    finish_run();
  end

endmodule
