// Lane advance scheduler with one block credit count per lane
module tcr_scheduler
  import tcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [1:0]                      sched_mode,     // 0 stop, 1 run, 2 flush (from tcr_config)
  input  logic                            loop_lockstep,  // 1 in align and track (from tcr_timing_loop)

  input  logic [3:0][LANE_BLOCKS_W-1:0]   lane_blocks,    // lane ports, registered here
  input  logic [3:0][LANE_STATUS_W-1:0]   lane_status,    // lane ports, bit 1 registered here

  output logic [3:0]                      ctl_advance,    // to the lanes, from an output register
  output logic [3:0]                      tick            // each lane's tick cycle (its advance two cycles later)
);

  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam logic [1:0] MODE_FLUSH = 2'd2;

  logic [3:0][LANE_BLOCKS_W-1:0] blocks_q;
  logic [3:0]                    adc_reset_q;
  logic [3:0][LANE_BLOCKS_W-1:0] issued_q;
  logic [3:0]                    credit;
  logic [3:0]                    advance;
  logic [3:0]                    tick_q;

  // lane inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_q <= '0;
      adc_reset_q <= '0;
    end else begin
      blocks_q <= lane_blocks;
      for (int l = 0; l < 4; l++)
        adc_reset_q[l] <= lane_status[l][ST_ADC_RESET];
    end
  end

  // credits and decision
  always_comb begin
    for (int l = 0; l < 4; l++)
      credit[l] = (blocks_q[l] != issued_q[l]) & ~adc_reset_q[l];
  end

  always_comb begin
    advance = '0;
    if (sched_mode == MODE_RUN && loop_lockstep)
      advance = {4{&credit}};
    else if (sched_mode == MODE_RUN || sched_mode == MODE_FLUSH)
      advance = credit;
  end

  // issued advances
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst || adc_reset_q[l])
        issued_q[l] <= '0;
      else if (advance[l])
        issued_q[l] <= issued_q[l] + 1'b1;
    end
  end

  // output register and tick
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_advance <= '0;
      tick_q <= '0;
    end else begin
      ctl_advance <= advance;
      tick_q <= ctl_advance;
    end
  end

  assign tick = tick_q;

endmodule
