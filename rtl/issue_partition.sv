// Issue partition

module issue_partition #(
  parameter int unsigned LANES = 16
) (
  // clock, reset and scan
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan inputs reach flops only once the chains are stitched
  input logic test_mode,
  input logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // decoded ops from the distributor
  input logic op_valid,
  input logic [63:0] op_data,
  input logic [7:0] op_warp_mask,
  output logic op_credit,
  output logic [7:0] op_free,

  // operand rows to the lanes
  output logic opnd_valid,
  input logic opnd_ready,
  output logic [3*32*LANES-1:0] opnd_data,
  output logic [63:0] opnd_op,
  output logic [2:0] opnd_warp,
  output logic opnd_row,

  // writeback rows from the lanes
  input logic wb_valid,
  output logic wb_ready,
  input logic [32*LANES-1:0] wb_data,
  input logic [2:0] wb_warp,
  input logic [4:0] wb_reg,
  input logic wb_row,

  // memory requests to the spine
  output logic mreq_valid,
  input logic mreq_ready,
  output logic mreq_write,
  output logic [32*LANES-1:0] mreq_addr,
  output logic [32*LANES-1:0] mreq_data,
  output logic [LANES-1:0] mreq_mask,
  output logic [5:0] mreq_tag,

  // load returns from the spine
  input logic lret_valid,
  input logic [32*LANES-1:0] lret_data,
  input logic [5:0] lret_tag,

  // token credits
  input logic [3:0] qcredit,
  output logic [3:0] qpop,

  // configuration and status
  input logic [7:0] cfg_kind,
  input logic [7:0] cfg_park,
  output logic stat_issue,
  output logic [7:0] stat_busy,
  output logic stat_queued,

  // memory BIST
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic [24:0] bist_fail
);


  import isu_pkg::*;

  localparam int unsigned ROW_BITS = 32 * LANES;
  localparam int unsigned OPND_DEPTH = 5;
  localparam int unsigned MREQ_DEPTH = 1;
  localparam int unsigned OPND_META = 68;
  localparam int unsigned MREQ_META = LANES + 10;

  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $error("issue_partition: LANES must be 8 or 16");
  end

  logic rst;
  logic port_quiet;
  logic opnd_valid_q;
  logic wb_ready_q;
  logic root_clk;
  logic root_enable;

  logic [7:0] kind_q;
  logic [7:0] park_q;
  logic config_change;
  logic bist_active_q;
  logic [1:0] bist_cmd_q;
  logic [5:0] bist_addr_q;
  logic bist_data_q;
  logic [24:0] bist_result;
  logic [3:0] credit_q;

  logic [7:0] head_valid;
  logic [7:0][63:0] head_op;
  logic [7:0] consume;
  logic [7:0] warp_buffered;

  logic accept;
  logic grant;
  logic grant_first;
  logic [2:0] grant_warp;
  logic [63:0] grant_op;
  logic [2:0] grant_slot;
  logic [7:0] busy;
  logic [7:0] busy_q;
  logic queued;
  logic issue;
  logic [3:0] pop;
  logic [7:0] flight;
  logic [7:0] stage_flight;

  logic [3:0] write_urgent;
  logic [3:0] write_pair;
  logic [3:0] bank_read;
  logic [3:0][6:0] bank_addr;
  logic [3:0][ROW_BITS-1:0] bank_data;
  logic [3:0] drain;
  logic [3:0][2:0] drain_warp;
  logic [3:0][4:0] drain_reg;
  logic [3:0] drain_row;
  logic banks_pending;

  logic wb_head_valid;
  logic [ROW_BITS-1:0] wb_head_data;
  logic [2:0] wb_head_warp;
  logic [4:0] wb_head_reg;
  logic wb_head_row;
  logic [3:0] wb_head_bank;
  logic wb_head_pair;
  logic wb_pop;
  logic [3:0] wb_wanted;
  logic wb_pending;

  logic fill;
  logic [5:0] fill_tag;
  logic token_read;
  logic [5:0] token_addr;
  logic [ROW_BITS-1:0] token_data;

  logic [2:0][ROW_BITS-1:0] operand;
  logic [2:0] opnd_write;
  logic opnd_last;
  logic [OPND_META-1:0] opnd_meta;
  logic [1:0] mreq_slot_write;
  logic mreq_last;
  logic [MREQ_META-1:0] mreq_meta;

  logic opnd_taken;
  logic opnd_pending;
  logic [OPND_DEPTH-1:0] opnd_held;
  logic [OPND_DEPTH-1:0][OPND_META-1:0] opnd_held_meta;
  logic [2:0][ROW_BITS-1:0] opnd_rows;
  logic [OPND_META-1:0] opnd_out_meta;

  logic mreq_taken;
  logic mreq_pending;
  logic [MREQ_DEPTH-1:0] mreq_held;
  logic [MREQ_DEPTH-1:0][MREQ_META-1:0] mreq_held_meta;
  logic [1:0][ROW_BITS-1:0] mreq_rows;
  logic [MREQ_META-1:0] mreq_out_meta;

  // register the pin reset once
  // port_quiet is a copy of rst for the outer-edge handshakes alone, so the
  // mask stays off the reset's large fanout tree.
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    port_quiet <= !rst_n;
  end

  // hold the lane handshakes low while the logic behind them is in reset
  assign opnd_valid = opnd_valid_q && !port_quiet;
  assign wb_ready = wb_ready_q && !port_quiet;

  // register configuration, credits and the BIST bus on the free clock
  always_ff @(posedge clk) begin
    kind_q <= cfg_kind;
    park_q <= cfg_park;
    config_change <= cfg_kind != kind_q || cfg_park != park_q;
    bist_cmd_q <= bist_cmd;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    if (rst) begin
      bist_active_q <= 1'b0;
      credit_q <= 4'b0000;
      bist_fail <= '0;
    end else begin
      bist_active_q <= bist_active;
      credit_q <= qcredit;
      bist_fail <= bist_result;
    end
  end

  // Open the root clock while anything can move. Busy is taken from a register
  // to keep the gate enable short, and the issue pulse covers the cycle in
  // which a fresh grant has not reached it yet.
  assign root_enable = rst
    || park_q != 8'hff
    || busy_q != 8'h00
    || bist_active_q
    || config_change
    || issue
    || pop != 4'b0000
    || fill
    || wb_pending
    || banks_pending
    || opnd_pending
    || mreq_pending;

  isu_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // op intake
  isu_intake u_intake (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_warp_mask(op_warp_mask),
    .op_credit(op_credit),
    .op_free(op_free),
    .head_valid(head_valid),
    .head_op(head_op),
    .consume(consume),
    .warp_buffered(warp_buffered),
    .bist_active(bist_active_q),
    .bist_cmd(bist_cmd_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_fail(bist_result[24])
  );

  // scoreboard, token queues and issue select
  isu_select #(
    .OPND_SLOTS(OPND_DEPTH + 1),
    .MREQ_SLOTS(MREQ_DEPTH + 1)
  ) u_select (
    .clk(root_clk),
    .free_clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .park(park_q),
    .kind(kind_q),
    .bist_active(bist_active_q),
    .head_valid(head_valid),
    .head_op(head_op),
    .consume(consume),
    .accept(accept),
    .grant(grant),
    .grant_first(grant_first),
    .grant_warp(grant_warp),
    .grant_op(grant_op),
    .grant_slot(grant_slot),
    .opnd_taken(opnd_taken),
    .mreq_taken(mreq_taken),
    .credit(credit_q),
    .qpop(pop),
    .fill(fill),
    .fill_tag(fill_tag),
    .drain(drain),
    .drain_warp(drain_warp),
    .drain_reg(drain_reg),
    .drain_row(drain_row),
    .flight(flight),
    .busy_q(busy_q),
    .busy(busy),
    .queued(queued),
    .issue(issue)
  );

  // bank scheduler, crossbar and collectors
  isu_operand #(
    .LANES(LANES)
  ) u_operand (
    .clk(root_clk),
    .rst(rst),
    .test_enable(scan_en),
    .grant(grant),
    .grant_first(grant_first),
    .grant_warp(grant_warp),
    .grant_op(grant_op),
    .grant_slot(grant_slot),
    .accept(accept),
    .write_urgent(write_urgent),
    .write_pair(write_pair),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .token_read(token_read),
    .token_addr(token_addr),
    .token_data(token_data),
    .operand(operand),
    .opnd_write(opnd_write),
    .opnd_last(opnd_last),
    .opnd_meta(opnd_meta),
    .mreq_write(mreq_slot_write),
    .mreq_last(mreq_last),
    .mreq_meta(mreq_meta),
    .flight(stage_flight)
  );

  // register file
  isu_regfile #(
    .ROW_BITS(ROW_BITS)
  ) u_regfile (
    .clk(root_clk),
    .rst(rst),
    .test_enable(scan_en),
    .read_en(bank_read),
    .read_addr(bank_addr),
    .read_data(bank_data),
    .write_urgent(write_urgent),
    .write_pair(write_pair),
    .wb_valid(wb_head_valid),
    .wb_data(wb_head_data),
    .wb_warp(wb_head_warp),
    .wb_reg(wb_head_reg),
    .wb_row(wb_head_row),
    .wb_bank(wb_head_bank),
    .wb_pair(wb_head_pair),
    .wb_pop(wb_pop),
    .wb_wanted(wb_wanted),
    .drain(drain),
    .drain_warp(drain_warp),
    .drain_reg(drain_reg),
    .drain_row(drain_row),
    .pending(banks_pending),
    .bist_active(bist_active_q),
    .bist_cmd(bist_cmd_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_fail(bist_result[15:0])
  );

  // writeback port
  isu_wb_port #(
    .ROW_BITS(ROW_BITS)
  ) u_wb_port (
    .clk(root_clk),
    .rst(rst),
    .test_enable(scan_en),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready_q),
    .wb_data(wb_data),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .wb_row(wb_row),
    .head_valid(wb_head_valid),
    .head_data(wb_head_data),
    .head_warp(wb_head_warp),
    .head_reg(wb_head_reg),
    .head_row(wb_head_row),
    .head_bank(wb_head_bank),
    .head_pair(wb_head_pair),
    .head_pop(wb_pop),
    .bank_drain(drain),
    .bank_wanted(wb_wanted),
    .pending(wb_pending)
  );

  // token array and load-return port
  isu_tokens #(
    .ROW_BITS(ROW_BITS)
  ) u_tokens (
    .clk(root_clk),
    .rst(rst),
    .lret_valid(lret_valid),
    .lret_data(lret_data),
    .lret_tag(lret_tag),
    .fill(fill),
    .fill_tag(fill_tag),
    .read_en(token_read),
    .read_addr(token_addr),
    .read_data(token_data),
    .bist_active(bist_active_q),
    .bist_cmd(bist_cmd_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_fail(bist_result[23:16])
  );

  // operand output queue
  isu_port_queue #(
    .DEPTH(OPND_DEPTH),
    .SLOTS(3),
    .SLOT_BITS(ROW_BITS),
    .META_BITS(OPND_META)
  ) u_opnd_queue (
    .clk(root_clk),
    .rst(rst),
    .test_enable(scan_en),
    .write_slot(opnd_write),
    .write_data(operand),
    .write_last(opnd_last),
    .write_meta(opnd_meta),
    .out_valid(opnd_valid_q),
    .out_ready(opnd_ready),
    .out_data(opnd_rows),
    .out_meta(opnd_out_meta),
    .taken(opnd_taken),
    .pending(opnd_pending),
    .held(opnd_held),
    .held_meta(opnd_held_meta)
  );

  assign opnd_data = opnd_rows;
  assign {opnd_op, opnd_warp, opnd_row} = opnd_out_meta;

  // memory request queue
  isu_port_queue #(
    .DEPTH(MREQ_DEPTH),
    .SLOTS(2),
    .SLOT_BITS(ROW_BITS),
    .META_BITS(MREQ_META)
  ) u_mreq_queue (
    .clk(root_clk),
    .rst(rst),
    .test_enable(scan_en),
    .write_slot(mreq_slot_write),
    .write_data(operand[1:0]),
    .write_last(mreq_last),
    .write_meta(mreq_meta),
    .out_valid(mreq_valid),
    .out_ready(mreq_ready),
    .out_data(mreq_rows),
    .out_meta(mreq_out_meta),
    .taken(mreq_taken),
    .pending(mreq_pending),
    .held(mreq_held),
    .held_meta(mreq_held_meta)
  );

  assign mreq_addr = mreq_rows[0];
  assign mreq_data = mreq_rows[1];
  assign mreq_write = mreq_out_meta[LANES+6];
  assign mreq_mask = mreq_out_meta[LANES+5:6];
  assign mreq_tag = mreq_out_meta[5:0];

  // find the warps with a row anywhere in the pipeline
  always_comb begin
    flight = stage_flight;
    if (opnd_valid) begin
      flight[opnd_warp] = 1'b1;
    end
    if (mreq_valid) begin
      flight[mreq_out_meta[LANES+9:LANES+7]] = 1'b1;
    end
    for (int i = 0; i < OPND_DEPTH; i++) begin
      if (opnd_held[i]) begin
        flight[opnd_held_meta[i][3:1]] = 1'b1;
      end
    end
    for (int i = 0; i < MREQ_DEPTH; i++) begin
      if (mreq_held[i]) begin
        flight[mreq_held_meta[i][LANES+9:LANES+7]] = 1'b1;
      end
    end
  end

  // drive the pulses and status
  assign qpop = pop;
  assign stat_issue = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 8'h00;
      stat_busy <= 8'h00;
      stat_queued <= 1'b0;
    end else begin
      busy_q <= busy;
      stat_busy <= busy | warp_buffered;
      stat_queued <= queued;
    end
  end

  // tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
