// Clock roots, top clock gates and the core reset synchronizer
module tcr_clocking (
  input  logic       clk_core,
  input  logic [3:0] clk_adc,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,

  input  logic       loop_enable,
  input  logic [3:0] line_enable,
  input  logic       symbol_enable,
  input  logic       framer_enable,

  output logic       core_clk,
  output logic [3:0] adc_clk,
  output logic       rst,
  output logic       loop_clk,
  output logic [3:0] line_clk,
  output logic       symbol_clk,
  output logic       framer_clk
);

  logic rst_early;

  // Root muxes
  tcr_clock_mux u_core_mux (
    .func_clk (clk_core),
    .test_clk (clk_test),
    .test_mode(test_mode),
    .root_clk (core_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : g_adc
    tcr_clock_mux u_adc_mux (
      .func_clk (clk_adc[n]),
      .test_clk (clk_test),
      .test_mode(test_mode),
      .root_clk (adc_clk[n])
    );
  end

  // Core reset
  tcr_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (rst_core_n),
    .rst      (rst),
    .rst_early(rst_early)
  );

  // Top gates
  // The early reset forces every gate open, and the reset outlasts it by two
  // cycles, so a register behind a closed gate still sees the reset.
  tcr_clock_gate u_loop_gate (
    .clk        (core_clk),
    .enable     (loop_enable | rst_early),
    .test_enable(scan_en),
    .gated_clk  (loop_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_line
    tcr_clock_gate u_line_gate (
      .clk        (core_clk),
      .enable     (line_enable[l] | rst_early),
      .test_enable(scan_en),
      .gated_clk  (line_clk[l])
    );
  end

  tcr_clock_gate u_symbol_gate (
    .clk        (core_clk),
    .enable     (symbol_enable | rst_early),
    .test_enable(scan_en),
    .gated_clk  (symbol_clk)
  );

  tcr_clock_gate u_framer_gate (
    .clk        (core_clk),
    .enable     (framer_enable | rst_early),
    .test_enable(scan_en),
    .gated_clk  (framer_clk)
  );

endmodule
