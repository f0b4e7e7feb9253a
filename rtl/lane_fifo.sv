// Dual-clock FIFO of ADC words, read back one block per tick.
// Words are written on clk_adc and cross with a Gray-coded write pointer. The read side
// counts blocks, two to a word, block A before block B, and reports the occupancy
// faults that the top treats as a loss of frame.
module lane_fifo
  import tcr_pkg::*;
(
  input  logic                     write_clk,
  input  logic                     write_rst,
  input  logic                     write_enable,
  input  logic [ADC_DATA_W:0]      write_word,
  input  logic                     read_clk,
  input  logic                     read_rst,
  input  logic                     adc_in_reset,
  input  logic                     tick,
  output logic [BLOCK_W-1:0]       block,
  output logic                     block_frame,
  output logic [LANE_BLOCKS_W-1:0] lane_blocks,
  output logic                     overflow,
  output logic                     underflow
);

  localparam int WORD_W = ADC_DATA_W + 1;
  localparam int SLOT_W = FIFO_PTR_W - 1;

  logic [WORD_W-1:0]        words_q [FIFO_WORDS];
  logic [FIFO_PTR_W-1:0]    write_ptr_q;
  logic [FIFO_PTR_W-1:0]    write_ptr_next;
  logic [FIFO_PTR_W-1:0]    write_gray_q;
  logic [FIFO_PTR_W-1:0]    write_gray_sync;
  logic [FIFO_PTR_W-1:0]    write_ptr_sync;
  logic [LANE_BLOCKS_W-1:0] read_ptr_q;
  logic [FIFO_PTR_W-1:0]    word_count_q;
  logic [FIFO_PTR_W-1:0]    occupancy;
  logic [WORD_W-1:0]        head_word;
  logic                     available;

  // write side
  assign write_ptr_next = write_ptr_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_ptr_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_ptr_q <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable && !write_rst) begin
      words_q[write_ptr_q[SLOT_W-1:0]] <= write_word;
    end
  end

  // write pointer into the core domain
  tcr_sync #(
    .WIDTH(FIFO_PTR_W)
  ) u_write_ptr_sync (
    .clk     (read_clk),
    .async_in(write_gray_q),
    .sync_out(write_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < FIFO_PTR_W; bit_index++) begin
      write_ptr_sync[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  // block count and read pointer, both held at zero while the ADC side is in reset
  always_ff @(posedge read_clk) begin
    if (read_rst || adc_in_reset) begin
      word_count_q <= '0;
    end else begin
      word_count_q <= write_ptr_sync;
    end
  end

  assign lane_blocks = {word_count_q, 1'b0};

  assign available = lane_blocks != read_ptr_q;

  always_ff @(posedge read_clk) begin
    if (read_rst || adc_in_reset) begin
      read_ptr_q <= '0;
    end else if (tick && available) begin
      read_ptr_q <= read_ptr_q + 1'b1;
    end
  end

  // Head block, A in the low half of the word. This read crosses from clk_adc, and a word
  // is stable for two core cycles before its pointer arrives, so the constraints must
  // bound the path from words_q with a maximum delay rather than cut it.
  assign head_word = words_q[read_ptr_q[SLOT_W:1]];
  assign block = read_ptr_q[0] ? head_word[ADC_DATA_W-1:BLOCK_W] : head_word[BLOCK_W-1:0];
  assign block_frame = !read_ptr_q[0] && head_word[ADC_DATA_W];

  // faults
  assign occupancy = word_count_q - read_ptr_q[LANE_BLOCKS_W-1:1];
  assign overflow = !adc_in_reset && (occupancy > FIFO_PTR_W'(FIFO_WORDS));
  assign underflow = tick && !available;

endmodule
