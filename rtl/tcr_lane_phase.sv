// One lane's slice of the timing loop: input registers, phase accumulator and ctl_ registers.
// Every register here is written only in the lane's own tick cycles. The accumulator adds the
// lane step of block m-14 and keeps the phase it started from, so the ctl_ stage one tick later
// sends phi(m) with the carry of phi(m) + step(m-14).
module tcr_lane_phase
  import tcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    tick,           // the lane's tick cycle
  input  logic                    acquire,        // loop in acquisition: ctl_step follows NOM_RATIO
  input  logic                    error_enable,   // the block captured in this tick lies after m0
  input  logic                    take_enable,    // the block captured in this tick is m0 or later
  input  logic                    seed,           // the next tick adds the step of block m0-14 to the seed phase
  input  logic                    epoch_start,    // this tick writes block m0 to the ctl_ registers
  input  logic [PHASE_W-1:0]      seed_phase,     // phi(m0)
  input  logic                    seed_parity,    // q(m0)

  input  logic [PHASE_W-1:0]      step,           // lane step from the filter (NOM_STEP in acquisition)
  input  logic [RATIO_W-1:0]      nom_ratio,
  input  logic [RATIO_W-1:0]      ratio,          // common ratio of the block written in this tick

  input  logic [SMP_DATA_W-1:0]   smp_data,
  input  logic [SMP_COUNT_W-1:0]  smp_count,
  input  logic [TED_W-1:0]        ted_error,

  output logic [TED_W-1:0]        error_q,
  output logic [SMP_DATA_W-1:0]   smp_data_q,
  output logic [SMP_COUNT_W-1:0]  smp_count_q,
  output logic                    smp_take,

  output logic [PHASE_W-1:0]      ctl_phase,
  output logic                    ctl_count,
  output logic [RATIO_W-1:0]      ctl_step,
  output logic                    ctl_parity
);

  logic [PHASE_W-1:0] phase_q;
  logic [PHASE_W-1:0] start_q;
  logic               carry_q;
  logic [PHASE_W-1:0] phase_base;
  logic [PHASE_W:0]   phase_sum;

  // tick 8: top input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
      smp_data_q <= '0;
      smp_count_q <= '0;
    end else if (tick) begin
      error_q <= error_enable ? ted_error : '0;
      smp_data_q <= smp_data;
      smp_count_q <= smp_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      smp_take <= 1'b0;
    else
      smp_take <= tick & take_enable;
  end

  // tick 12: phase accumulator
  assign phase_base = seed ? seed_phase : phase_q;
  assign phase_sum = {1'b0, phase_base} + {1'b0, step};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
      start_q <= '0;
      carry_q <= 1'b0;
    end else if (tick) begin
      phase_q <= phase_sum[PHASE_W-1:0];
      start_q <= phase_base;
      carry_q <= phase_sum[PHASE_W];
    end
  end

  // tick 13: ctl_ output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_phase <= '0;
      ctl_count <= 1'b0;
      ctl_step <= '0;
      ctl_parity <= 1'b0;
    end else if (tick) begin
      ctl_phase <= start_q;
      ctl_count <= carry_q;
      ctl_step <= acquire ? nom_ratio : ratio;
      // P - 1 outputs flip the parity of the next block, P outputs keep it
      ctl_parity <= epoch_start ? seed_parity : ctl_parity ^ ~ctl_count;
    end
  end

endmodule
