// Port traces for comparing two releases' RTL cycle for cycle (tests/lp_equal/run.sh).
//
// Bound into agung_tcr and into each tcr_lane, each probe folds its level's outputs
// (and, for a lane, the inputs that the top drives it with) into a hash on every
// falling edge of clk_core, and writes the hash once every WINDOW cycles to a file of
// its own under +trace_dir. Without +trace_dir a probe writes nothing. The low twelve
// bits of ctl_phase are left out, since release 1.3 ties them to 0 and no lane reads
// them. A fifth probe in each lane watches the lane's core clock in idle.

package lp_trace_pkg;
  localparam int WINDOW = 256;

  // FNV-1a over 64-bit words of a vector of at most 1,024 bits
  function automatic logic [63:0] fold(input logic [63:0] hash, input logic [1023:0] value,
                                       input int width);
    logic [63:0] h;
    h = hash;
    for (int i = 0; i < (width + 63) / 64; i++) begin
      h = (h ^ value[i*64 +: 64]) * 64'h0000_0100_0000_01B3;
    end
    return h;
  endfunction
endpackage

module lp_top_trace
  import tcr_pkg::*;
(
  input logic                   clk_core,
  input logic                   eq_valid,
  input logic [EQ_DATA_W-1:0]   eq_data,
  input logic                   cfg_ready,
  input logic                   sts_valid,
  input logic [31:0]            sts_data,
  input logic [SCAN_CHAINS-1:0] scan_out
);
  localparam int WIDTH = 1 + EQ_DATA_W + 1 + 1 + 32 + SCAN_CHAINS;

  int          fd = 0;
  longint      cycle = 0;
  logic [63:0] hash = 64'hCBF2_9CE4_8422_2325;
  string       dir;

  initial begin
    if ($value$plusargs("trace_dir=%s", dir)) begin
      fd = $fopen($sformatf("%s/%m.trace", dir), "w");
      if (fd == 0) $fatal(1, "port trace: cannot open a file in %s", dir);
    end
  end

  always @(negedge clk_core) begin
    if (fd != 0) begin
      hash = lp_trace_pkg::fold(hash, 1024'({eq_valid, eq_data, cfg_ready, sts_valid, sts_data,
                                            scan_out}), WIDTH);
      cycle++;
      if (cycle % lp_trace_pkg::WINDOW == 0) $fwrite(fd, "%0d %h\n", cycle, hash);
    end
  end

  final begin
    if (fd != 0) begin
      $fwrite(fd, "%0d %h end\n", cycle, hash);
      $fclose(fd);
    end
  end
endmodule

module lp_lane_trace
  import tcr_pkg::*;
(
  input logic                     clk_core,
  input logic                     rst_core_n,
  input logic                     ctl_advance,
  input logic [PHASE_W-1:0]       ctl_phase,
  input logic                     ctl_count,
  input logic [RATIO_W-1:0]       ctl_step,
  input logic                     ctl_parity,
  input logic [LANE_ENABLE_W-1:0] lane_enable,
  input logic                     smp_valid,
  input logic [SMP_DATA_W-1:0]    smp_data,
  input logic [SMP_COUNT_W-1:0]   smp_count,
  input logic                     smp_frame,
  input logic                     ted_valid,
  input logic [TED_W-1:0]         ted_error,
  input logic [LANE_BLOCKS_W-1:0] lane_blocks,
  input logic [LANE_STATUS_W-1:0] lane_status,
  input logic [LANE_CHAINS-1:0]   scan_out
);
  localparam int WIDTH = 1 + 1 + (PHASE_W - 12) + 1 + RATIO_W + 1 + LANE_ENABLE_W
                       + 1 + SMP_DATA_W + SMP_COUNT_W + 1 + 1 + TED_W + LANE_BLOCKS_W
                       + LANE_STATUS_W + LANE_CHAINS;

  int          fd = 0;
  longint      cycle = 0;
  logic [63:0] hash = 64'hCBF2_9CE4_8422_2325;
  string       dir;

  initial begin
    if ($value$plusargs("trace_dir=%s", dir)) begin
      fd = $fopen($sformatf("%s/%m.trace", dir), "w");
      if (fd == 0) $fatal(1, "port trace: cannot open a file in %s", dir);
    end
  end

  always @(negedge clk_core) begin
    if (fd != 0) begin
      hash = lp_trace_pkg::fold(hash, 1024'({rst_core_n, ctl_advance, ctl_phase[PHASE_W-1:12],
                                            ctl_count, ctl_step, ctl_parity, lane_enable,
                                            smp_valid, smp_data, smp_count, smp_frame,
                                            ted_valid, ted_error, lane_blocks, lane_status,
                                            scan_out}), WIDTH);
      cycle++;
      if (cycle % lp_trace_pkg::WINDOW == 0) $fwrite(fd, "%0d %h\n", cycle, hash);
    end
  end

  final begin
    if (fd != 0) begin
      $fwrite(fd, "%0d %h end\n", cycle, hash);
      $fclose(fd);
    end
  end
endmodule

// The core clock of a lane in idle: counts the edges of the lane's gated core clock in
// the clk_core cycles in which the lane has had its core enable low, both resets high
// and no ADC reset shown in its status for QUIET cycles or more. The specification's
// idle state stops that clock, so release 1.1 reads no such edge. The two counts are
// written at the end and compared like the traces.
module lp_gate_watch
  import tcr_pkg::*;
(
  input logic                     clk_core,
  input logic                     clk_core_gated,
  input logic                     rst_core_n,
  input logic                     rst_adc_n,
  input logic [LANE_ENABLE_W-1:0] lane_enable,
  input logic [LANE_STATUS_W-1:0] lane_status
);
  localparam int QUIET = 8;

  int     fd = 0;
  int     quiet = 0;
  longint watched = 0;
  longint edges = 0;
  string  dir;

  initial begin
    if ($value$plusargs("trace_dir=%s", dir)) begin
      fd = $fopen($sformatf("%s/%m.trace", dir), "w");
      if (fd == 0) $fatal(1, "gate watch: cannot open a file in %s", dir);
    end
  end

  always @(posedge clk_core) begin
    if (fd != 0 && quiet >= QUIET) watched++;
    if (lane_enable[EN_CORE] || !rst_core_n || !rst_adc_n || lane_status[ST_ADC_RESET])
      quiet <= 0;
    else if (quiet < QUIET)
      quiet <= quiet + 1;
  end

  always @(posedge clk_core_gated) begin
    if (fd != 0 && quiet >= QUIET) edges++;
  end

  final begin
    if (fd != 0) begin
      $fwrite(fd, "idle_cycles %0d idle_edges %0d end\n", watched, edges);
      $fclose(fd);
    end
  end
endmodule

bind agung_tcr lp_top_trace u_lp_trace (
  .clk_core (clk_core),
  .eq_valid (eq_valid),
  .eq_data  (eq_data),
  .cfg_ready(cfg_ready),
  .sts_valid(sts_valid),
  .sts_data (sts_data),
  .scan_out (scan_out)
);

bind tcr_lane lp_lane_trace u_lp_trace (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .ctl_advance(ctl_advance),
  .ctl_phase  (ctl_phase),
  .ctl_count  (ctl_count),
  .ctl_step   (ctl_step),
  .ctl_parity (ctl_parity),
  .lane_enable(lane_enable),
  .smp_valid  (smp_valid),
  .smp_data   (smp_data),
  .smp_count  (smp_count),
  .smp_frame  (smp_frame),
  .ted_valid  (ted_valid),
  .ted_error  (ted_error),
  .lane_blocks(lane_blocks),
  .lane_status(lane_status),
  .scan_out   (scan_out)
);

bind tcr_lane lp_gate_watch u_lp_gate_watch (
  .clk_core      (clk_core),
  .clk_core_gated(clk_core_gated),
  .rst_core_n    (rst_core_n),
  .rst_adc_n     (rst_adc_n),
  .lane_enable   (lane_enable),
  .lane_status   (lane_status)
);
