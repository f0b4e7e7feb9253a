// Farrow filter of one interpolator output, ticks 3 and 4
module lane_farrow
  import tcr_pkg::*;
#(
  parameter int S2_W = SAMPLE_W + 2,
  parameter int S1_W = SAMPLE_W + 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                tick,
  input  logic [S2_W-1:0]     s2,
  input  logic [S1_W-1:0]     s1,
  input  logic [SAMPLE_W-1:0] x0,
  input  logic [MU_W-1:0]     mu,
  output logic [SAMPLE_W-1:0] sample
);

  // |s2| <= 510 and |s1| <= 765, so t fits 10 bits, s1 * mu + 512 * x0 fits 19 and
  // t * mu + s1 * mu + 512 * x0 fits 20.
  localparam int T_W = S2_W;
  localparam int SUM_W = S1_W + MU_W;
  localparam int ACC_W = SUM_W + 1;

  logic signed [S2_W-1:0]      s2_signed;
  logic signed [S1_W-1:0]      s1_signed;
  logic signed [SAMPLE_W-1:0]  x0_signed;
  logic signed [MU_W:0]        mu_signed;
  logic signed [S2_W+MU_W-1:0] s2_product;
  logic signed [SUM_W-1:0]     partial;
  logic signed [T_W-1:0]       t_q;
  logic signed [SUM_W-1:0]     partial_q;
  logic [MU_W-1:0]             mu_q;
  logic signed [MU_W:0]        mu_q_signed;
  logic signed [ACC_W-1:0]     total;
  logic signed [ACC_W-10:0]    wide;

  // Tick 3 forms t = (s2 * mu) >> 8 and, beside it, s1 * mu + (x0 << 9), so that
  // tick 4 has a single multiply-add: x0 + ((t + s1) * mu >> 9) = (t * mu + partial) >> 9.
  assign s2_signed = s2;
  assign s1_signed = s1;
  assign x0_signed = x0;
  assign mu_signed = signed'({1'b0, mu});
  assign s2_product = s2_signed * mu_signed;
  assign partial = s1_signed * mu_signed + (SUM_W'(x0_signed) <<< 9);

  always_ff @(posedge clk) begin
    if (rst) begin
      t_q <= '0;
      partial_q <= '0;
      mu_q <= '0;
    end else if (tick) begin
      t_q <= s2_product[S2_W+MU_W-1:8];
      partial_q <= partial;
      mu_q <= mu;
    end
  end

  // tick 4
  assign mu_q_signed = signed'({1'b0, mu_q});
  assign total = t_q * mu_q_signed + ACC_W'(partial_q);
  assign wide = total[ACC_W-1:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
    end else if (tick) begin
      if (wide > 127) begin
        sample <= 8'h7f;
      end else if (wide < -128) begin
        sample <= 8'h80;
      end else begin
        sample <= wide[SAMPLE_W-1:0];
      end
    end
  end

endmodule
