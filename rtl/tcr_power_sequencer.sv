// Power-state sequencer, the only source of the clock-gate enables.
// Entering idle, we flush the lanes, close the ADC gates and wait for every
// lane to acknowledge, drain with the scheduler stopped, and then close the
// lanes' core gates and the top's gates. Leaving idle opens them in reverse
// order and ends with a pulse that starts a new acquisition.
module tcr_power_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [3:0] adc_ack,
  output logic [1:0] power_state,
  output logic [1:0] sched_mode,
  output logic       top_enable,
  output logic       lane_core_enable,
  output logic       lane_adc_enable,
  output logic       wake
);

  typedef enum logic [3:0] {
    RUNNING,
    ENTER_ADC,
    ENTER_FLUSH,
    ENTER_DRAIN,
    ENTER_LANES,
    IDLE,
    LEAVE_TOP,
    LEAVE_LANES,
    LEAVE_ADC
  } state_t;

  localparam logic [1:0] MODE_STOP = 2'd0;
  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam logic [1:0] MODE_FLUSH = 2'd2;

  // The credit of a word written just before an ADC gate closed can reach the
  // scheduler after the acknowledgement, so we keep flushing for 16 cycles
  // before the scheduler stops for the 32-cycle drain.
  localparam logic [4:0] FLUSH_LAST = 5'd15;
  localparam logic [4:0] DRAIN_LAST = 5'd31;

  // Each gate step is held for four cycles, which covers the lane's enable
  // pin register and the gate latch.
  localparam logic [4:0] STEP_LAST = 5'd3;

  state_t     state_q;
  state_t     state_d;
  logic [4:0] count_q;
  logic [4:0] count_last;
  logic       timed;

  // State sequence
  always_comb begin
    timed = 1'b1;
    case (state_q)
      ENTER_FLUSH: count_last = FLUSH_LAST;
      ENTER_DRAIN: count_last = DRAIN_LAST;
      ENTER_LANES, LEAVE_TOP, LEAVE_LANES: count_last = STEP_LAST;
      default: begin
        timed = 1'b0;
        count_last = '0;
      end
    endcase
  end

  always_comb begin
    state_d = state_q;
    case (state_q)
      RUNNING: if (!run) state_d = ENTER_ADC;
      ENTER_ADC: if (adc_ack == 4'b0000) state_d = ENTER_FLUSH;
      ENTER_FLUSH: if (count_q == count_last) state_d = ENTER_DRAIN;
      ENTER_DRAIN: if (count_q == count_last) state_d = ENTER_LANES;
      ENTER_LANES: if (count_q == count_last) state_d = IDLE;
      IDLE: if (run) state_d = LEAVE_TOP;
      LEAVE_TOP: if (count_q == count_last) state_d = LEAVE_LANES;
      LEAVE_LANES: if (count_q == count_last) state_d = LEAVE_ADC;
      LEAVE_ADC: if (adc_ack == 4'b1111) state_d = RUNNING;
      default: state_d = RUNNING;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RUNNING;
      count_q <= '0;
    end else begin
      state_q <= state_d;
      if (timed && state_d == state_q)
        count_q <= count_q + 1'b1;
      else
        count_q <= '0;
    end
  end

  // Enables and modes
  always_ff @(posedge clk) begin
    if (rst) begin
      power_state <= 2'd0;
      sched_mode <= MODE_RUN;
      top_enable <= 1'b1;
      lane_core_enable <= 1'b1;
      lane_adc_enable <= 1'b1;
      wake <= 1'b0;
    end else begin
      wake <= state_q == LEAVE_ADC && state_d == RUNNING;
      case (state_d)
        RUNNING: begin
          power_state <= 2'd0;
          sched_mode <= MODE_RUN;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b1;
          lane_adc_enable <= 1'b1;
        end
        ENTER_ADC, ENTER_FLUSH: begin
          power_state <= 2'd1;
          sched_mode <= MODE_FLUSH;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b1;
          lane_adc_enable <= 1'b0;
        end
        ENTER_DRAIN: begin
          power_state <= 2'd1;
          sched_mode <= MODE_STOP;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b1;
          lane_adc_enable <= 1'b0;
        end
        ENTER_LANES: begin
          power_state <= 2'd1;
          sched_mode <= MODE_STOP;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b0;
          lane_adc_enable <= 1'b0;
        end
        IDLE: begin
          power_state <= 2'd2;
          sched_mode <= MODE_STOP;
          top_enable <= 1'b0;
          lane_core_enable <= 1'b0;
          lane_adc_enable <= 1'b0;
        end
        LEAVE_TOP: begin
          power_state <= 2'd3;
          sched_mode <= MODE_STOP;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b0;
          lane_adc_enable <= 1'b0;
        end
        LEAVE_LANES: begin
          power_state <= 2'd3;
          sched_mode <= MODE_STOP;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b1;
          lane_adc_enable <= 1'b0;
        end
        default: begin
          power_state <= 2'd3;
          sched_mode <= MODE_FLUSH;
          top_enable <= 1'b1;
          lane_core_enable <= 1'b1;
          lane_adc_enable <= 1'b1;
        end
      endcase
    end
  end

endmodule
