// Output registers of the equalizer stream
module tcr_framer
  import tcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [EQ_DATA_W-1:0]  in_data,
  output logic                  eq_valid,
  output logic [EQ_DATA_W-1:0]  eq_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_valid <= 1'b0;
      eq_data <= '0;
    end else begin
      eq_valid <= in_valid;
      if (in_valid)
        eq_data <= in_data;
    end
  end

endmodule
