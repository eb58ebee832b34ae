// Bank scheduler, crossbar and collectors

module isu_operand #(
  parameter int unsigned LANES = 16
) (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // grants from the select
  input logic grant,
  input logic grant_first,
  input logic [2:0] grant_warp,
  input logic [63:0] grant_op,
  input logic [2:0] grant_slot,
  output logic accept,

  // register banks
  input logic [3:0] write_urgent,
  input logic [3:0] write_pair,
  output logic [3:0] bank_read,
  output logic [3:0][6:0] bank_addr,
  input logic [3:0][32*LANES-1:0] bank_data,

  // token array
  output logic token_read,
  output logic [5:0] token_addr,
  input logic [32*LANES-1:0] token_data,

  // assembled operands
  output logic [2:0][32*LANES-1:0] operand,
  output logic [2:0] opnd_write,
  output logic opnd_last,
  output logic [67:0] opnd_meta,
  output logic [1:0] mreq_write,
  output logic mreq_last,
  output logic [LANES+9:0] mreq_meta,

  // warps with a row in the two stages
  output logic [7:0] flight
);

  import isu_pkg::*;

  logic [1:0] held;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0][70:0] entry;
  logic schedule_valid;
  logic schedule_row;
  logic [2:0] schedule_left;
  logic [63:0] schedule_op;
  logic [2:0] schedule_warp;
  logic [2:0] schedule_slot;

  logic [1:0] kind;
  logic is_compute;
  logic is_store;
  logic [2:0] is_reg;
  logic is_token;
  logic [2:0][4:0] source;
  logic [2:0][1:0] bank;
  logic [2:0] read_pair;
  logic [2:0] blocked;
  logic [2:0] can_read;
  logic [2:0] issue;
  logic done;

  logic cross_valid;
  logic cross_last;
  logic [2:0] cross_issue;
  logic [2:0][3:0] cross_bank;
  logic cross_token;
  logic [63:0] cross_op;
  logic [2:0] cross_warp;
  logic cross_row;
  logic [2:0] cross_slot;
  logic cross_clk;
  logic cross_memory;

  // Granted rows wait in a two-entry queue whose head is being read. The
  // select only needs the registered room, so a read that takes two cycles
  // never reaches back into the grant logic.
  assign accept = held != 2'b11;
  assign schedule_valid = held != 2'b00;
  assign {schedule_row, schedule_op, schedule_warp, schedule_slot} = read_ptr[0] ? entry[0] : entry[1];

  // track the row queue and the operands still to read
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
      write_ptr <= 2'b01;
      read_ptr <= 2'b01;
      schedule_left <= 3'b111;
    end else begin
      held <= (held & ~(done ? read_ptr : 2'b00)) | (grant ? write_ptr : 2'b00);
      if (grant) begin
        write_ptr <= {write_ptr[0], write_ptr[1]};
      end
      if (done) begin
        read_ptr <= {read_ptr[0], read_ptr[1]};
        schedule_left <= 3'b111;
      end else begin
        schedule_left <= schedule_left & ~issue;
      end
    end
  end

  // store the granted rows
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic [70:0] value;

    isu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst | (grant & write_ptr[i])),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {!grant_first, grant_op, grant_warp, grant_slot};
    end

    assign entry[i] = value;
  end

  // decode the operands that this kind reads
  assign kind = schedule_op[OP_KIND_HI:OP_KIND_LO];
  assign is_compute = kind == KIND_COMPUTE || kind == 2'd3;
  assign is_store = kind == KIND_STORE;
  assign is_reg[0] = schedule_op[OP_SRC0_EN];
  assign is_reg[1] = schedule_op[OP_SRC1_EN] && (is_compute || is_store);
  assign is_reg[2] = is_compute && schedule_op[OP_SRC2_SEL_HI:OP_SRC2_SEL_LO] == SRC2_REG;
  assign is_token = is_compute && schedule_op[OP_SRC2_SEL_HI:OP_SRC2_SEL_LO] == SRC2_POP;
  assign source[0] = schedule_op[OP_SRC0_HI:OP_SRC0_LO];
  assign source[1] = schedule_op[OP_SRC1_HI:OP_SRC1_LO];
  assign source[2] = schedule_op[OP_SRC2_HI:OP_SRC2_LO];

  // map each source row to its bank and macro pair
  for (genvar k = 0; k < 3; k++) begin : g_bank_map
    logic [6:0] row_in_bank;

    assign bank[k] = source[k][1:0] + {1'b0, schedule_row} + schedule_warp[1:0];
    assign row_in_bank = bank_row(schedule_warp, source[k], schedule_row);
    assign read_pair[k] = row_in_bank[6];
    assign blocked[k] = write_urgent[bank[k]] && write_pair[bank[k]] == read_pair[k];
  end

  // Give each bank to the lowest operand that wants it, unless a queued write
  // has taken the operand's macro pair. The losers read in a later cycle.
  assign can_read[0] = !blocked[0];
  assign can_read[1] = !blocked[1]
    && !(schedule_left[0] && is_reg[0] && bank[0] == bank[1]);
  assign can_read[2] = !blocked[2]
    && !(schedule_left[0] && is_reg[0] && bank[0] == bank[2])
    && !(schedule_left[1] && is_reg[1] && bank[1] == bank[2]);

  assign issue[0] = schedule_valid && schedule_left[0] && (!is_reg[0] || can_read[0]);
  assign issue[1] = schedule_valid && schedule_left[1] && (!is_reg[1] || can_read[1]);
  assign issue[2] = schedule_valid && schedule_left[2] && (!is_reg[2] || can_read[2]);
  assign done = schedule_valid && (schedule_left & ~issue) == 3'b000;

  // drive the bank read ports
  always_comb begin
    bank_read = 4'b0000;
    bank_addr = '0;
    for (int k = 2; k >= 0; k--) begin
      if (issue[k] && is_reg[k]) begin
        bank_read[bank[k]] = 1'b1;
        bank_addr[bank[k]] = bank_row(schedule_warp, source[k], schedule_row);
      end
    end
  end

  // read the popped token row
  assign token_read = issue[2] && is_token;
  assign token_addr = {schedule_op[OP_QUEUE_HI:OP_QUEUE_LO], schedule_slot, schedule_row};

  // record where each operand comes from
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_valid <= 1'b0;
      cross_last <= 1'b0;
      cross_issue <= 3'b000;
      cross_bank <= '0;
      cross_token <= 1'b0;
      cross_memory <= 1'b0;
    end else begin
      cross_valid <= |issue;
      cross_last <= done;
      cross_issue <= issue;
      cross_token <= token_read;
      cross_memory <= schedule_op[OP_KIND_HI:OP_KIND_LO] == KIND_LOAD || schedule_op[OP_KIND_HI:OP_KIND_LO] == KIND_STORE;
      for (int k = 0; k < 3; k++) begin
        cross_bank[k] <= (issue[k] && is_reg[k]) ? 4'b0001 << bank[k] : 4'b0000;
      end
    end
  end

  isu_clock_gate u_cross_gate (
    .clk(clk),
    .enable(rst | schedule_valid),
    .test_enable(test_enable),
    .gated_clk(cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_op <= schedule_op;
    cross_warp <= schedule_warp;
    cross_row <= schedule_row;
    cross_slot <= schedule_slot;
  end

  // cross the bank outputs to the operands, zeros where none is read
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      operand[k] = '0;
      for (int b = 0; b < 4; b++) begin
        operand[k] = operand[k] | ({(32 * LANES){cross_bank[k][b]}} & bank_data[b]);
      end
    end
    operand[2] = operand[2] | ({(32 * LANES){cross_token}} & token_data);
  end

  // Send compute rows to the lanes and memory rows to the request port. The
  // kind is decoded into a free-running flop, because it steers the queues'
  // slot gate enables and the gated op register launches too late for them.
  assign opnd_write = (cross_valid && !cross_memory) ? cross_issue : 3'b000;
  assign opnd_last = cross_valid && cross_last && !cross_memory;
  assign opnd_meta = {cross_op, cross_warp, cross_row};
  assign mreq_write = (cross_valid && cross_memory) ? cross_issue[1:0] : 2'b00;
  assign mreq_last = cross_valid && cross_last && cross_memory;

  // build the request fields: warp, write, lane mask and tag
  always_comb begin
    mreq_meta[LANES+9:LANES+7] = cross_warp;
    mreq_meta[LANES+6] = cross_op[OP_KIND_HI:OP_KIND_LO] == KIND_STORE;
    mreq_meta[LANES+5:6] = cross_op[LANES-1:0];
    if (cross_op[OP_KIND_HI:OP_KIND_LO] == KIND_LOAD) begin
      mreq_meta[5:0] = {cross_op[OP_QUEUE_HI:OP_QUEUE_LO], cross_slot, cross_row};
    end else begin
      mreq_meta[5:0] = {5'b00000, cross_row};
    end
  end

  // report the warps of both stages
  always_comb begin
    flight = {8{cross_valid}} & (8'b00000001 << cross_warp);
    for (int i = 0; i < 2; i++) begin
      if (held[i]) begin
        flight[entry[i][5:3]] = 1'b1;
      end
    end
  end

endmodule
