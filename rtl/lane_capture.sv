// ADC capture registers, advance register and the lane FIFO
module lane_capture
  import tcr_pkg::*;
(
  input  logic                     clk_adc,
  input  logic                     rst_adc,
  input  logic [ADC_DATA_W-1:0]    adc_data,
  input  logic                     adc_frame,
  input  logic                     clk_core,
  input  logic                     rst_core,
  input  logic                     adc_in_reset,
  input  logic                     ctl_advance,
  output logic                     tick,
  output logic [BLOCK_W-1:0]       block,
  output logic                     block_frame,
  output logic [LANE_BLOCKS_W-1:0] lane_blocks,
  output logic                     overflow,
  output logic                     underflow
);

  logic [ADC_DATA_W-1:0] data_q;
  logic                  frame_q;
  logic                  keep_q;
  logic                  advance_q;

  // pin registers, directly behind the ADC gate
  always_ff @(posedge clk_adc) begin
    data_q <= adc_data;
    frame_q <= adc_frame;
  end

  // A word captured in a reset cycle is dropped, and one captured in the first cycle
  // after the reset is kept.
  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      keep_q <= 1'b0;
    end else begin
      keep_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    advance_q <= ctl_advance;
  end

  assign tick = advance_q && !adc_in_reset;

  lane_fifo u_fifo (
    .write_clk   (clk_adc),
    .write_rst   (rst_adc),
    .write_enable(keep_q),
    .write_word  ({frame_q, data_q}),
    .read_clk    (clk_core),
    .read_rst    (rst_core),
    .adc_in_reset(adc_in_reset),
    .tick        (tick),
    .block       (block),
    .block_frame (block_frame),
    .lane_blocks (lane_blocks),
    .overflow    (overflow),
    .underflow   (underflow)
  );

endmodule
