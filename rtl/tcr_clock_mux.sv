// Clock root mux: the functional clock, or clk_test while test_mode is 1
module tcr_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic root_clk
);

  logic func_select;

  INVx2_ASAP7_75t_L u_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(func_clk),
    .A2(func_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y (root_clk)
  );

endmodule
