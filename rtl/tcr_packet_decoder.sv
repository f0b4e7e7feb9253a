// Configuration packet decoder with one answer slot.
// Words enter through a pin register and are decoded in the next cycle. A read
// or an error is answered at once, and a write after its data word. A header
// is taken only while no answer waits or is being made, and a write's data word
// is always taken at once, so no word ever waits behind an answer.
module tcr_packet_decoder (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,
  output logic        sts_valid,
  output logic [31:0] sts_data,
  input  logic        sts_ready,

  output logic [7:0]  reg_addr,
  input  logic        reg_known,
  input  logic        reg_read_only,
  input  logic [31:0] reg_rdata,
  output logic        reg_write,
  output logic [31:0] reg_wdata,

  output logic        bad_opcode,
  output logic        bad_reserved,
  output logic        bad_address
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] ANS_WRITTEN = 8'h81;
  localparam logic [7:0] ANS_READ = 8'h82;
  localparam logic [7:0] ANS_OPCODE = 8'hE1;
  localparam logic [7:0] ANS_RESERVED = 8'hE2;
  localparam logic [7:0] ANS_ADDRESS = 8'hE3;
  localparam logic [7:0] ANS_READ_ONLY = 8'hE4;

  // Input pin register
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        take;
  logic        consume;

  assign take = cfg_valid & cfg_ready;

  // Word kind at the pin
  // The pin side tracks whether the next word is a header or a write's data
  // word, so that a data word is taken at once and no second answer can queue.
  logic take_phase_q;
  logic take_phase_d;
  logic take_write_header;
  logic take_answering;

  assign take_write_header = take & ~take_phase_q & (cfg_data[31:24] == 8'h01);
  assign take_answering = take & ~take_write_header;
  assign take_phase_d = take ? take_write_header : take_phase_q;

  always_ff @(posedge clk) begin
    if (rst)
      take_phase_q <= 1'b0;
    else
      take_phase_q <= take_phase_d;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= take | (in_valid_q & ~consume);
  end

  always_ff @(posedge clk) begin
    if (take)
      in_data_q <= cfg_data;
  end

  // Header decode
  logic       data_phase_q;
  logic [7:0] tag_q;
  logic [7:0] addr_q;
  logic [1:0] write_kind_q;

  logic [7:0] opcode;
  logic       is_write;
  logic       is_read;
  logic [7:0] header_code;

  assign opcode = in_data_q[31:24];
  assign is_write = opcode == OP_WRITE;
  assign is_read = opcode == OP_READ;
  assign reg_addr = data_phase_q ? addr_q : in_data_q[7:0];

  always_comb begin
    if (!is_write && !is_read)
      header_code = ANS_OPCODE;
    else if (in_data_q[15:8] != 8'h00)
      header_code = ANS_RESERVED;
    else if (!reg_known)
      header_code = ANS_ADDRESS;
    else if (is_write && reg_read_only)
      header_code = ANS_READ_ONLY;
    else if (is_write)
      header_code = ANS_WRITTEN;
    else
      header_code = ANS_READ;
  end

  // A write waits for its data word with one of four answers, kept as two bits.
  logic [1:0] header_kind;
  logic [7:0] write_code;

  always_comb begin
    case (header_code)
      ANS_RESERVED: header_kind = 2'd1;
      ANS_ADDRESS: header_kind = 2'd2;
      ANS_READ_ONLY: header_kind = 2'd3;
      default: header_kind = 2'd0;
    endcase
    case (write_kind_q)
      2'd1: write_code = ANS_RESERVED;
      2'd2: write_code = ANS_ADDRESS;
      2'd3: write_code = ANS_READ_ONLY;
      default: write_code = ANS_WRITTEN;
    endcase
  end

  // Answer decision
  // A write header needs no answer slot, so it is decoded even while the slot
  // is full. Every other word waits for an empty slot.
  logic        header_only;
  logic        answer;
  logic [7:0]  answer_code;
  logic [7:0]  answer_tag;
  logic [7:0]  answer_addr;

  assign header_only = !data_phase_q && is_write;
  assign consume = in_valid_q & (header_only | ~sts_valid);
  assign answer = consume & ~header_only;
  assign answer_code = data_phase_q ? write_code : header_code;
  assign answer_tag = data_phase_q ? tag_q : in_data_q[23:16];
  assign answer_addr = reg_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_phase_q <= 1'b0;
    end else if (consume) begin
      data_phase_q <= header_only;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && header_only) begin
      tag_q <= in_data_q[23:16];
      addr_q <= in_data_q[7:0];
      write_kind_q <= header_kind;
    end
  end

  // Register access
  assign reg_write = answer & data_phase_q & (write_kind_q == 2'd0);
  assign reg_wdata = in_data_q;

  assign bad_opcode = answer & (answer_code == ANS_OPCODE);
  assign bad_reserved = answer & (answer_code == ANS_RESERVED);
  assign bad_address = answer & (answer_code == ANS_ADDRESS || answer_code == ANS_READ_ONLY);

  // Status pin register
  logic        second_q;
  logic [31:0] value_q;
  logic        sts_valid_d;
  logic        sts_done;

  assign sts_done = sts_valid & sts_ready & ~second_q;
  assign sts_valid_d = answer | (sts_valid & ~sts_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
      second_q <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      sts_valid <= sts_valid_d;
      cfg_ready <= take_phase_d | ~(sts_valid_d | take_answering | (in_valid_q & ~header_only & ~consume));
      if (answer)
        second_q <= answer_code == ANS_READ;
      else if (sts_valid && sts_ready)
        second_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sts_data <= '0;
    else if (answer)
      sts_data <= {answer_code, answer_tag, 8'h00, answer_addr};
    else if (sts_valid && sts_ready && second_q)
      sts_data <= value_q;
  end

  always_ff @(posedge clk) begin
    if (answer && answer_code == ANS_READ)
      value_q <= reg_rdata;
  end

endmodule
