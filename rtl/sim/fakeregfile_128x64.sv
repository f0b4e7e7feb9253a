// Behavioural model of the 128x64 two-clock register file macro.
// The kit's own model has one clock and one address, so it does not match the LEF.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // same-address read and write in one cycle
  always_ff @(posedge wclk) begin
    if (wen_in && ren_in && raddr_in == waddr_in)
      $error("fakeregfile_128x64: read and write of address %0d in one cycle", waddr_in);
  end

endmodule
