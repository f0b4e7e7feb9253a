// Reset synchronizer: active-low pin in, active-high synchronous reset out.
// Every ASAP7 scan flop has a synchronous reset only, so the pin is sampled like
// any asynchronous level and the release is stretched by STRETCH extra cycles.
module tcr_reset_sync #(
  parameter int STRETCH = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_early
);

  logic                 stage1_q;
  logic                 stage2_q;
  logic [STRETCH-1:0]   stretch_q;

  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
  end

  always_ff @(posedge clk) begin
    if (stage2_q)
      stretch_q <= '1;
    else
      stretch_q <= {stretch_q[STRETCH-2:0], 1'b0};
  end

  // rst_early opens the clock gates; rst is held STRETCH cycles longer
  assign rst_early = stage2_q;
  assign rst = stage2_q | stretch_q[STRETCH-1];

endmodule
