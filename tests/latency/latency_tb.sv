// Loop latencies of agung_tcr, measured by the difference between two copies of the design
`timescale 1ns/1ps

module latency_tb;

  import tcr_pkg::*;

  localparam int P = LANE_SAMPLES;
  localparam int ADC_WORD_W = ADC_DATA_W + 4;
  localparam int ADC_WORDS_MAX = 65536;
  int                     timing_limit;
  int                     phase_limit;
  localparam int SEARCH_CYCLES = 400;

  logic                   clk_core;
  logic                   clk_adc;
  logic                   rst_core_n;
  logic                   rst_adc_n;
  logic [ADC_DATA_W-1:0]  adc_data [4];
  logic [3:0]             adc_frame;
  logic                   eq_valid_a;
  logic                   eq_valid_b;
  logic [EQ_DATA_W-1:0]   eq_data_a;
  logic [EQ_DATA_W-1:0]   eq_data_b;
  logic                   cfg_ready_a;
  logic                   cfg_ready_b;
  logic                   sts_valid_a;
  logic                   sts_valid_b;
  logic [31:0]            sts_data_a;
  logic [31:0]            sts_data_b;
  logic [SCAN_CHAINS-1:0] scan_out_a;
  logic [SCAN_CHAINS-1:0] scan_out_b;

  logic [ADC_WORD_W:0]    words0 [0:ADC_WORDS_MAX-1];
  logic [ADC_WORD_W:0]    words1 [0:ADC_WORDS_MAX-1];
  logic [ADC_WORD_W:0]    words2 [0:ADC_WORDS_MAX-1];
  logic [ADC_WORD_W:0]    words3 [0:ADC_WORDS_MAX-1];
  logic [31:0]            meta [0:7];
  string                  case_dir;
  int                     adc_count;
  int                     failures;
  int                     eq_words;
  int                     adc_index;

  `define TCR_COPY(NAME, DATA, EQV, EQD, CFGR, STSV, STSD, SCANO) \
    agung_tcr NAME ( \
      .clk_core(clk_core), .rst_core_n(rst_core_n), \
      .clk_adc0(clk_adc), .rst_adc0_n(rst_adc_n), .adc0_data(DATA[0]), .adc0_frame(adc_frame[0]), \
      .clk_adc1(clk_adc), .rst_adc1_n(rst_adc_n), .adc1_data(DATA[1]), .adc1_frame(adc_frame[1]), \
      .clk_adc2(clk_adc), .rst_adc2_n(rst_adc_n), .adc2_data(DATA[2]), .adc2_frame(adc_frame[2]), \
      .clk_adc3(clk_adc), .rst_adc3_n(rst_adc_n), .adc3_data(DATA[3]), .adc3_frame(adc_frame[3]), \
      .eq_valid(EQV), .eq_data(EQD), \
      .cfg_valid(1'b0), .cfg_data(32'h0), .cfg_ready(CFGR), \
      .sts_valid(STSV), .sts_data(STSD), .sts_ready(1'b1), \
      .clk_test(1'b0), .test_mode(1'b0), .scan_en(1'b0), .scan_in({SCAN_CHAINS{1'b0}}), .scan_out(SCANO) \
    );

  `TCR_COPY(dut_a, adc_data, eq_valid_a, eq_data_a, cfg_ready_a, sts_valid_a, sts_data_a, scan_out_a)
  `TCR_COPY(dut_b, adc_data, eq_valid_b, eq_data_b, cfg_ready_b, sts_valid_b, sts_data_b, scan_out_b)

  // probe points: interpolator output (tick 4) and control (tick 2) registers of every lane
  `define LANE_OUTPUTS(COPY) {COPY.u_lane0.u_interp.samples, COPY.u_lane1.u_interp.samples, \
                              COPY.u_lane2.u_interp.samples, COPY.u_lane3.u_interp.samples}
  logic [4*P*MU_W-1:0] control_a;
  logic [4*P*MU_W-1:0] control_b;
  for (genvar j = 1; j <= P; j++) begin : g_control
    assign control_a[(j-1)*4*MU_W +: 4*MU_W] = {dut_a.u_lane0.u_interp.g_output[j].mu_q,
                                                dut_a.u_lane1.u_interp.g_output[j].mu_q,
                                                dut_a.u_lane2.u_interp.g_output[j].mu_q,
                                                dut_a.u_lane3.u_interp.g_output[j].mu_q};
    assign control_b[(j-1)*4*MU_W +: 4*MU_W] = {dut_b.u_lane0.u_interp.g_output[j].mu_q,
                                                dut_b.u_lane1.u_interp.g_output[j].mu_q,
                                                dut_b.u_lane2.u_interp.g_output[j].mu_q,
                                                dut_b.u_lane3.u_interp.g_output[j].mu_q};
  end

  function automatic logic [ADC_WORD_W:0] word_of(int lane, int index);
    case (lane)
      0: return words0[index];
      1: return words1[index];
      2: return words2[index];
      default: return words3[index];
    endcase
  endfunction

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5 clk_core = 1'b1;
      #0.5 clk_core = 1'b0;
    end
  end

  initial begin
    clk_adc = 1'b0;
    forever begin
      #1.066 clk_adc = 1'b1;
      #1.067 clk_adc = 1'b0;
    end
  end

  // the same ADC words into both copies
  always @(negedge clk_adc) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [ADC_WORD_W:0] word;
      word = adc_index < adc_count ? word_of(lane, adc_index) : '0;
      adc_data[lane] <= word[ADC_DATA_W-1:0];
      adc_frame[lane] <= word[ADC_DATA_W];
    end
    adc_index <= adc_index + 1;
  end

  always @(posedge clk_core)
    if (eq_valid_a)
      eq_words <= eq_words + 1;

  task automatic fail(string what);
    failures++;
    $display("LATENCY FAIL: %s", what);
  endtask

  // phase loop: one forced word at the derotator input of copy b, to the first coefficient change
  task automatic phase_loop();
    int start;
    int cycles;
    int words;
    bit seen;
    logic [16*P-1:0] forced;

    for (int i = 0; i < P; i++)
      forced[16*i +: 16] = 16'h7F00;
    do @(negedge clk_core); while (!dut_b.u_derotator.in_valid_q);
    if (dut_a.u_derotator.cos_q != dut_b.u_derotator.cos_q || dut_a.u_derotator.sin_q != dut_b.u_derotator.sin_q) begin
      fail("the two copies differ before the phase-loop perturbation");
      return;
    end
    force dut_b.u_derotator.in_data_q = forced;
    words = 0;
    cycles = 0;
    seen = 0;

    // an edge counts as a word when the input register held one before it
    for (int i = 0; i < SEARCH_CYCLES && !seen; i++) begin
      bit advance;
      @(posedge clk_core);
      advance = dut_b.u_derotator.advance;
      cycles++;
      if (advance)
        words++;
      #0.1;
      if (i == 0)
        release dut_b.u_derotator.in_data_q;
      if (dut_a.u_derotator.cos_q != dut_b.u_derotator.cos_q || dut_a.u_derotator.sin_q != dut_b.u_derotator.sin_q)
        seen = 1;
    end
    if (!seen) begin
      fail("the forced word never reached the coefficient register");
      return;
    end
    $display("LATENCY phase_loop %0d words (%0d cycles at the run's rate), limit %0d", words, cycles, phase_limit);
    if (words > phase_limit)
      fail($sformatf("phase loop takes %0d cycles at full rate, above %0d", words, phase_limit));
  endtask

  // timing loop: full-scale outputs forced into copy b for one tick, to the first interpolator
  // control change. The pattern +A +A -A -A gives every on-time output the same Gardner sign.
  task automatic timing_loop();
    int ticks;
    int cycles;
    bit seen;
    logic [BLOCK_W-1:0] forced;

    for (int i = 0; i < P; i++)
      forced[8*i +: 8] = i % 4 < 2 ? 8'h7F : 8'h81;
    if (`LANE_OUTPUTS(dut_a) != `LANE_OUTPUTS(dut_b) || control_a != control_b) begin
      fail("the lane registers of the two copies differ before the timing-loop perturbation");
      return;
    end

    // the output registers load at a tick edge; the values are replaced right after it
    do @(posedge clk_core); while (!dut_b.u_lane0.tick);
    #0.1;
    force dut_b.u_lane0.u_interp.samples = forced;
    force dut_b.u_lane1.u_interp.samples = forced;
    force dut_b.u_lane2.u_interp.samples = forced;
    force dut_b.u_lane3.u_interp.samples = forced;
    ticks = 0;
    cycles = 0;
    seen = 0;

    // an edge counts as a tick when the lane ticked in the cycle before it
    for (int i = 0; i < 4 * SEARCH_CYCLES && !seen; i++) begin
      bit tick;
      @(posedge clk_core);
      tick = dut_b.u_lane0.tick;
      cycles++;
      if (tick)
        ticks++;
      #0.1;
      if (tick && ticks == 1) begin
        release dut_b.u_lane0.u_interp.samples;
        release dut_b.u_lane1.u_interp.samples;
        release dut_b.u_lane2.u_interp.samples;
        release dut_b.u_lane3.u_interp.samples;
      end
      if (control_a != control_b)
        seen = 1;
    end
    if (!seen) begin
      fail("the forced outputs never reached an interpolator control register");
      return;
    end
    $display("LATENCY timing_loop %0d ticks (%0d cycles at the run's rate), limit %0d", ticks, cycles, timing_limit);
    if (ticks > timing_limit)
      fail($sformatf("timing loop takes %0d cycles at full rate, above %0d", ticks, timing_limit));
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    adc_index = 0;
    eq_words = 0;
    failures = 0;
    for (int lane = 0; lane < 4; lane++)
      adc_data[lane] = '0;
    adc_frame = 4'b0;

    if (!$value$plusargs("timing_limit=%d", timing_limit))
      timing_limit = 14;
    if (!$value$plusargs("phase_limit=%d", phase_limit))
      phase_limit = 16;
    if (!$value$plusargs("case_root=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/workload"};
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/meta.hex"}, meta);
    adc_count = meta[0];
    if (meta[7] != P || adc_count > ADC_WORDS_MAX) begin
      $display("LATENCY FAIL: no usable workload case in %s", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/adc0.hex"}, words0);
    $readmemh({case_dir, "/adc1.hex"}, words1);
    $readmemh({case_dir, "/adc2.hex"}, words2);
    $readmemh({case_dir, "/adc3.hex"}, words3);

    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;

    // both loops are measured while tracking
    fork
      begin
        wait (eq_words >= 200);
        phase_loop();
        repeat (40) @(negedge clk_core);
        timing_loop();
      end
      begin
        repeat (40000) @(negedge clk_core);
        fail("the design did not reach tracking");
      end
    join_any

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d failures", failures);
    $finish;
  end

endmodule
