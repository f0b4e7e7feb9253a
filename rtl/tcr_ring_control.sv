// Common read index R of the four delay lines
module tcr_ring_control
  import tcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            ring_enable,    // tracking in run mode (tcr_timing_loop)
  input  logic                            epoch_start,    // load Rstart at m0
  input  logic [3:0][SYMBOL_INDEX_W-1:0]  sfirst,         // start symbol index per lane
  input  logic [3:0][SYMBOL_INDEX_W-4:0]  fill_word,      // C(l) of each tcr_deskew

  input  logic                            sym_ready,      // tcr_symbols can take the result of a read in this cycle
  output logic                            ring_read,      // read word R from all four rings
  output logic [RING_ADDR_W-1:0]          ring_raddr,     // R mod 128
  input  logic [3:0][63:0]                ring_rdata,     // SRAM words from each tcr_deskew
  output logic                            ring_read_valid,// ring_data holds the words read in the previous cycle
  output logic [3:0][63:0]                ring_data,      // words to tcr_symbols, lane 0 in [0]

  output logic [3:0][7:0]                 ring_depth,     // C(l) - R in words, for DEPTH01 and DEPTH23
  output logic [3:0]                      ring_overflow   // C(l) - R > 126 while reading (loss of frame)
);

  localparam int WORD_W = SYMBOL_INDEX_W - 3;
  localparam logic signed [WORD_W-1:0] DEPTH_LIMIT = WORD_W'(RING_WORDS - RING_GUARD);

  // start index, ready long before epoch_start because the seeds settle in align
  logic [SYMBOL_INDEX_W-1:0] latest;
  logic [WORD_W-1:0]         start_q;

  always_comb begin
    latest = sfirst[0];
    for (int l = 1; l < 4; l++)
      if (sfirst[l] > latest)
        latest = sfirst[l];
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_q <= '0;
    else
      start_q <= WORD_W'((latest + SYMBOL_INDEX_W'(RING_SLOTS - 1)) >> 3);
  end

  // read index
  logic [WORD_W-1:0]               read_q;
  logic                            active_q;
  logic [3:0][WORD_W-1:0]          depth;
  logic [3:0]                      lane_ready;
  logic [3:0]                      lane_full;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      depth[l] = fill_word[l] - read_q;
      lane_ready[l] = $signed(depth[l]) >= $signed(WORD_W'(RING_GUARD));
      lane_full[l] = $signed(depth[l]) > DEPTH_LIMIT;
    end
  end

  assign ring_read = active_q && ring_enable && sym_ready && (&lane_ready) && !(|lane_full);
  assign ring_raddr = read_q[RING_ADDR_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      read_q <= '0;
    end else if (epoch_start) begin
      active_q <= 1'b1;
      read_q <= start_q;
    end else begin
      if (!ring_enable)
        active_q <= 1'b0;
      if (ring_read)
        read_q <= read_q + 1'b1;
    end
  end

  // data and status
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_read_valid <= 1'b0;
      ring_overflow <= '0;
      ring_depth <= '0;
    end else begin
      ring_read_valid <= ring_read;
      ring_overflow <= {4{active_q && ring_enable}} & lane_full;
      for (int l = 0; l < 4; l++)
        ring_depth[l] <= depth[l][7:0];
    end
  end

  assign ring_data = ring_rdata;

  // R + 2 <= C(l) keeps the read away from the word being filled and the word being written
  always_ff @(posedge clk) begin
    if (!rst && ring_read)
      for (int l = 0; l < 4; l++)
        assert ($signed(fill_word[l] - read_q) >= $signed(WORD_W'(RING_GUARD)))
          else $error("delay line %0d read too close to its write index", l);
  end

endmodule
