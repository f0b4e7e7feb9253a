// Register file, events and power states on the free-running core clock.
// Packets arrive through the decoder, which asks this module whether an
// address exists and what it reads. The loop settings leave as plain register
// outputs, and the power-state sequencer drives every clock-gate enable.
module tcr_config
  import tcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // configuration and status streams
  input  logic                            cfg_valid,
  input  logic [31:0]                     cfg_data,
  output logic                            cfg_ready,
  output logic                            sts_valid,
  output logic [31:0]                     sts_data,
  input  logic                            sts_ready,

  // loop settings and control
  output logic [PHASE_W-1:0]              nom_step,
  output logic [RATIO_W-1:0]              nom_ratio,
  output logic [15:0]                     rate_slope,
  output logic [23:0]                     loop_gain,
  output logic [15:0]                     drift_hold,
  output logic [1:0]                      sched_mode,
  output logic                            restart,

  // loop and delay-line status
  input  logic [1:0]                      loop_state,
  input  logic [3:0]                      markers_seen,
  input  logic [3:0][MARK_COUNT_W-1:0]    skew_blocks,
  input  logic                            drift_running,
  input  logic [15:0]                     acquisitions,
  input  logic                            loss_of_frame,
  input  logic                            status_clear,
  input  logic [3:0][7:0]                 ring_depth,
  input  logic [3:0]                      ring_overflow,
  input  logic [3:0][11:0]                lane_slip,

  // lanes
  input  logic [3:0][LANE_STATUS_W-1:0]   lane_status,
  output logic [3:0][LANE_ENABLE_W-1:0]   lane_enable,

  // top clock gates
  output logic                            loop_enable,
  output logic [3:0]                      line_enable,
  output logic                            symbol_enable,
  output logic                            framer_enable
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_EVENTS = 8'h03;
  localparam logic [7:0] ADDR_NOM_STEP = 8'h04;
  localparam logic [7:0] ADDR_NOM_RATIO = 8'h05;
  localparam logic [7:0] ADDR_RATE_SLOPE = 8'h06;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h07;
  localparam logic [7:0] ADDR_DRIFT_HOLD = 8'h08;
  localparam logic [7:0] ADDR_SKEW01 = 8'h09;
  localparam logic [7:0] ADDR_SKEW23 = 8'h0A;
  localparam logic [7:0] ADDR_DEPTH01 = 8'h0B;
  localparam logic [7:0] ADDR_DEPTH23 = 8'h0C;
  localparam logic [7:0] ADDR_ACQUISITIONS = 8'h0D;
  localparam logic [7:0] ADDR_SLIP01 = 8'h0E;
  localparam logic [7:0] ADDR_SLIP23 = 8'h0F;

  // Lane status pin register
  // The loop's own copy stops with the loop gate, and the sequencer needs the
  // acknowledgements while that gate is closed.
  logic [3:0][LANE_STATUS_W-1:0] lane_status_q;
  logic [3:0]                    adc_ack;
  logic [3:0]                    adc_reset;
  logic [3:0]                    fifo_overflow;
  logic [3:0]                    fifo_underflow;

  always_ff @(posedge clk) begin
    if (rst)
      lane_status_q <= '0;
    else
      lane_status_q <= lane_status;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      adc_ack[l] = lane_status_q[l][ST_ADC_ACK];
      adc_reset[l] = lane_status_q[l][ST_ADC_RESET];
      fifo_overflow[l] = lane_status_q[l][ST_OVERFLOW];
      fifo_underflow[l] = lane_status_q[l][ST_UNDERFLOW];
    end
  end

  // Packet decoder
  logic [7:0]  reg_addr;
  logic        reg_known;
  logic        reg_read_only;
  logic [31:0] reg_rdata;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        bad_opcode;
  logic        bad_reserved;
  logic        bad_address;

  tcr_packet_decoder u_decoder (
    .clk          (clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_ready    (cfg_ready),
    .sts_valid    (sts_valid),
    .sts_data     (sts_data),
    .sts_ready    (sts_ready),
    .reg_addr     (reg_addr),
    .reg_known    (reg_known),
    .reg_read_only(reg_read_only),
    .reg_rdata    (reg_rdata),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .bad_opcode   (bad_opcode),
    .bad_reserved (bad_reserved),
    .bad_address  (bad_address)
  );

  // Writable registers
  logic run_q;
  logic reacquire;

  assign reacquire = reg_write && reg_addr == ADDR_CONTROL && reg_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b1;
      nom_step <= NOM_STEP_RESET;
      nom_ratio <= NOM_RATIO_RESET;
      rate_slope <= RATE_SLOPE_RESET;
      loop_gain <= {KD_RESET, KI_RESET, KP_RESET};
      drift_hold <= DRIFT_HOLD_RESET;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CONTROL: run_q <= reg_wdata[0];
        ADDR_NOM_STEP: nom_step <= reg_wdata[PHASE_W-1:0];
        ADDR_NOM_RATIO: nom_ratio <= reg_wdata[RATIO_W-1:0];
        ADDR_RATE_SLOPE: rate_slope <= reg_wdata[15:0];
        ADDR_LOOP_GAIN: loop_gain <= reg_wdata[23:0];
        ADDR_DRIFT_HOLD: drift_hold <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Events
  // The register holds only the defined bits: 12:0 at their own places and the
  // packet errors, which read at bits 18:16. A bit that the hardware sets in
  // the cycle of a clearing write stays set.
  logic [15:0] events_q;
  logic [15:0] events_set;
  logic [15:0] events_clear;
  logic [31:0] events_word;

  // An ADC reset is a loss of frame in every power state, also in idle, where the
  // loop itself has nothing to lose.
  logic [3:0] adc_reset_q;
  logic       adc_reset_start;

  always_ff @(posedge clk) begin
    if (rst)
      adc_reset_q <= '0;
    else
      adc_reset_q <= adc_reset;
  end

  assign adc_reset_start = |(adc_reset & ~adc_reset_q);

  assign events_set = {bad_address, bad_reserved, bad_opcode, loss_of_frame | adc_reset_start,
                       ring_overflow, fifo_underflow, fifo_overflow};
  assign events_clear = (reg_write && reg_addr == ADDR_EVENTS) ? {reg_wdata[18:16], reg_wdata[12:0]} : '0;
  assign events_word = {13'd0, events_q[15:13], 3'd0, events_q[12:0]};

  always_ff @(posedge clk) begin
    if (rst)
      events_q <= '0;
    else
      events_q <= (events_q & ~events_clear) | events_set;
  end

  // Power states
  logic [1:0] power_state;
  logic       top_enable;
  logic       lane_core_enable;
  logic       lane_adc_enable;
  logic       wake;

  tcr_power_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .run             (run_q),
    .adc_ack         (adc_ack),
    .power_state     (power_state),
    .sched_mode      (sched_mode),
    .top_enable      (top_enable),
    .lane_core_enable(lane_core_enable),
    .lane_adc_enable (lane_adc_enable),
    .wake            (wake)
  );

  // REACQUIRE is ignored outside the run state, because leaving idle starts
  // an acquisition of its own, in the first cycle of the run mode.
  logic reacquire_q;

  always_ff @(posedge clk) begin
    if (rst)
      reacquire_q <= 1'b0;
    else
      reacquire_q <= reacquire && power_state == 2'd0;
  end

  assign restart = reacquire_q | wake;

  logic clear_q;

  always_ff @(posedge clk) begin
    if (rst)
      clear_q <= 1'b0;
    else
      clear_q <= status_clear;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_enable[l][EN_CORE] = lane_core_enable;
      lane_enable[l][EN_ADC] = lane_adc_enable;
      lane_enable[l][EN_CLEAR] = clear_q;
    end
  end

  // An ADC reset opens the loop gate too, so that the scheduler clears that lane's
  // credit count even in idle, when the gate is otherwise closed.
  assign loop_enable = top_enable | (|adc_reset);
  assign line_enable = {4{top_enable}};
  assign symbol_enable = top_enable;
  assign framer_enable = top_enable;

  // Address map
  logic [31:0] status_word;

  assign status_word = {15'd0, drift_running, adc_reset, adc_ack, markers_seen, power_state, loop_state};

  always_comb begin
    reg_known = 1'b1;
    reg_read_only = 1'b1;
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_CONTROL: begin
        reg_read_only = 1'b0;
        reg_rdata = {31'd0, run_q};
      end
      ADDR_STATUS: reg_rdata = status_word;
      ADDR_EVENTS: begin
        reg_read_only = 1'b0;
        reg_rdata = events_word;
      end
      ADDR_NOM_STEP: begin
        reg_read_only = 1'b0;
        reg_rdata = {8'd0, nom_step};
      end
      ADDR_NOM_RATIO: begin
        reg_read_only = 1'b0;
        reg_rdata = {16'd0, nom_ratio};
      end
      ADDR_RATE_SLOPE: begin
        reg_read_only = 1'b0;
        reg_rdata = {16'd0, rate_slope};
      end
      ADDR_LOOP_GAIN: begin
        reg_read_only = 1'b0;
        reg_rdata = {8'd0, loop_gain};
      end
      ADDR_DRIFT_HOLD: begin
        reg_read_only = 1'b0;
        reg_rdata = {16'd0, drift_hold};
      end
      ADDR_SKEW01: reg_rdata = {5'd0, skew_blocks[1], 5'd0, skew_blocks[0]};
      ADDR_SKEW23: reg_rdata = {5'd0, skew_blocks[3], 5'd0, skew_blocks[2]};
      ADDR_DEPTH01: reg_rdata = {8'd0, ring_depth[1], 8'd0, ring_depth[0]};
      ADDR_DEPTH23: reg_rdata = {8'd0, ring_depth[3], 8'd0, ring_depth[2]};
      ADDR_ACQUISITIONS: reg_rdata = {16'd0, acquisitions};
      ADDR_SLIP01: reg_rdata = {4'd0, lane_slip[1], 4'd0, lane_slip[0]};
      ADDR_SLIP23: reg_rdata = {4'd0, lane_slip[3], 4'd0, lane_slip[2]};
      default: reg_known = 1'b0;
    endcase
  end

endmodule
