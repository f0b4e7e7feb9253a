// Symbol gearbox between the delay lines and the phase loop.
// Each ring read brings eight symbols per lane, which we append to a small
// buffer behind the symbols still waiting, and a word of P/2 symbols per
// polarization leaves from the bottom of the buffer in every cycle that holds
// one. At P = 8 a read is exactly two words and the buffer never keeps a rest.
module tcr_symbols
  import tcr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          epoch_start,
  input  logic                          ring_read,
  input  logic                          ring_read_valid,
  input  logic [3:0][63:0]              ring_data,
  output logic                          sym_ready,
  output logic                          word_valid,
  output logic [16*LANE_SAMPLES-1:0]    word_data
);

  function automatic int gcd(int a, int b);
    int r;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  localparam int WORD_SYMBOLS = POL_SYMBOLS;
  localparam int READ_SYMBOLS = RING_SLOTS;

  // Counts move in steps of the gcd, so a rest left below one word is at most
  // WORD_SYMBOLS - STEP and a read always fits behind it. We count in steps.
  localparam int STEP = gcd(READ_SYMBOLS, WORD_SYMBOLS);
  localparam int DEPTH = READ_SYMBOLS + WORD_SYMBOLS - STEP;
  localparam int WORD_STEPS = WORD_SYMBOLS / STEP;
  localparam int READ_STEPS = READ_SYMBOLS / STEP;
  localparam int COUNT_W = $clog2(DEPTH / STEP + 1);

  logic [COUNT_W-1:0]         count_q;
  logic [3:0][DEPTH-1:0][7:0] buffer_q;

  logic                       emit;
  logic [COUNT_W-1:0]         rest;
  logic [COUNT_W-1:0]         count_d;
  logic [3:0][DEPTH-1:0][7:0] buffer_d;

  // Buffer update
  assign emit = count_q >= COUNT_W'(WORD_STEPS);
  assign rest = emit ? count_q - COUNT_W'(WORD_STEPS) : count_q;
  assign count_d = ring_read_valid ? rest + COUNT_W'(READ_STEPS) : rest;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < DEPTH; b++) begin
        if (emit && b + WORD_SYMBOLS < DEPTH)
          buffer_d[lane][b] = buffer_q[lane][b + WORD_SYMBOLS];
        else
          buffer_d[lane][b] = buffer_q[lane][b];
        for (int r = 0; r < WORD_STEPS; r++) begin
          if (ring_read_valid && rest == COUNT_W'(r) && b >= STEP * r && b < STEP * r + READ_SYMBOLS)
            buffer_d[lane][b] = ring_data[lane][8*(b - STEP * r) +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || epoch_start)
      count_q <= '0;
    else
      count_q <= count_d;
  end

  always_ff @(posedge clk) begin
    buffer_q <= buffer_d;
  end

  // Read permission
  // We look one cycle further than count_d, because a read issued now is taken
  // in the next cycle, after that cycle's own word has left.
  logic [COUNT_W-1:0] next_rest;
  logic [COUNT_W:0]   next_count;

  assign next_rest = count_d >= COUNT_W'(WORD_STEPS) ? count_d - COUNT_W'(WORD_STEPS) : count_d;
  assign next_count = ring_read ? next_rest + (COUNT_W + 1)'(READ_STEPS) : {1'b0, next_rest};

  always_ff @(posedge clk) begin
    if (rst)
      sym_ready <= 1'b1;
    else
      sym_ready <= next_count < (COUNT_W + 1)'(2 * WORD_STEPS);
  end

  // Output word
  assign word_valid = emit;

  always_comb begin
    for (int k = 0; k < WORD_SYMBOLS; k++) begin
      word_data[16*k +: 16] = {buffer_q[0][k], buffer_q[1][k]};
      word_data[16*(k + WORD_SYMBOLS) +: 16] = {buffer_q[2][k], buffer_q[3][k]};
    end
  end

endmodule
