// Delay-line SRAM wrapper around the 128x64 two-clock register file.
// Both enables are held low during scan shift, because shift data would otherwise
// address the array at random.
module tcr_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_enable;
  logic read_enable;

  assign write_enable = wen & ~scan_en;
  assign read_enable = ren & ~scan_en;

  fakeregfile_128x64 u_array (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
