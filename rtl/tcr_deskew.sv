// One lane's delay line: symbol packing and ring writes.
// From m0 on, each block's on-time samples take the next symbol indices, starting at sfirst.
// Symbol s sits in word s >> 3, slot s & 7, and a word goes to the SRAM in the cycle after
// its slot 7 is filled, so a block can close one word and open the next.
module tcr_deskew
  import tcr_pkg::*;
(
  input  logic                            clk,            // delay-line gated clock, also the SRAM clock
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            epoch_start,    // load the start index at m0
  input  logic [SYMBOL_INDEX_W-1:0]       sfirst,         // symbol index of the lane's first on-time sample
  input  logic                            smp_take,       // smp_data/smp_count hold a new block of the epoch
  input  logic [SMP_DATA_W-1:0]           smp_data,       // on-time samples, slot 0 in bits 7:0
  input  logic [SMP_COUNT_W-1:0]          smp_count,      // number of on-time samples

  output logic [SYMBOL_INDEX_W-4:0]       fill_word,      // C(l), index of the word being filled

  input  logic                            ring_read,      // read enable from tcr_ring_control
  input  logic [RING_ADDR_W-1:0]          ring_raddr,     // R mod 128
  output logic [63:0]                     ring_rdata      // word read, valid in the cycle after ring_read
);

  localparam int SLOT_W = $clog2(RING_SLOTS);

  logic [SYMBOL_INDEX_W-1:0]          symbol_q;
  logic [RING_SLOTS-1:0][SAMPLE_W-1:0] pack_q;
  logic [RING_SLOTS-1:0][SAMPLE_W-1:0] merged;
  logic [RING_SLOTS-1:0][SAMPLE_W-1:0] closed;
  logic [SLOT_W-1:0]                  first_slot;
  logic [SLOT_W:0]                    slot_end;
  logic                               word_done;

  assign first_slot = symbol_q[SLOT_W-1:0];
  assign slot_end = {1'b0, first_slot} + (SLOT_W+1)'(smp_count);
  assign word_done = slot_end[SLOT_W];

  // slot k takes sample (k - s) & 7 when that sample exists
  always_comb begin
    for (int k = 0; k < RING_SLOTS; k++) begin
      logic [SLOT_W-1:0] index;
      index = SLOT_W'(k) - first_slot;
      merged[k] = pack_q[k];
      for (int i = 0; i < ONTIME_MAX; i++)
        if (index == SLOT_W'(i) && SMP_COUNT_W'(i) < smp_count)
          merged[k] = smp_data[i*SAMPLE_W +: SAMPLE_W];
      closed[k] = (SLOT_W'(k) >= first_slot) ? merged[k] : pack_q[k];
    end
  end

  // packing
  logic                   write_q;
  logic [RING_ADDR_W-1:0] write_address_q;
  logic [63:0]            write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_q <= '0;
      pack_q <= '0;
    end else if (epoch_start) begin
      symbol_q <= sfirst;
    end else if (smp_take) begin
      symbol_q <= symbol_q + SYMBOL_INDEX_W'(smp_count);
      pack_q <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_q <= 1'b0;
    else
      write_q <= smp_take && word_done && !epoch_start;
  end

  always_ff @(posedge clk) begin
    if (smp_take) begin
      write_address_q <= symbol_q[SLOT_W +: RING_ADDR_W];
      write_data_q <= closed;
    end
  end

  assign fill_word = symbol_q[SYMBOL_INDEX_W-1:SLOT_W];

  tcr_sram_128x64 u_ring (
    .clk    (clk),
    .scan_en(scan_en),
    .wen    (write_q),
    .waddr  (write_address_q),
    .wdata  (write_data_q),
    .ren    (ring_read),
    .raddr  (ring_raddr),
    .rdata  (ring_rdata)
  );

  // the read index trails the fill index by two words, so the ports never meet
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(ring_read && write_q && ring_raddr == write_address_q))
        else $error("delay line read and write of one address");
  end

endmodule
