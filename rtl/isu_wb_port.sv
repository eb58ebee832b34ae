// Writeback input skid

module isu_wb_port #(
  parameter int unsigned ROW_BITS = 512,
  parameter int unsigned DEPTH = 4
) (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // pins
  input logic wb_valid,
  output logic wb_ready,
  input logic [ROW_BITS-1:0] wb_data,
  input logic [2:0] wb_warp,
  input logic [4:0] wb_reg,
  input logic wb_row,

  // oldest row whose bank queue has room, to the bank write queues
  input logic [3:0] bank_drain,
  output logic head_valid,
  output logic [ROW_BITS-1:0] head_data,
  output logic [2:0] head_warp,
  output logic [4:0] head_reg,
  output logic head_row,
  output logic [3:0] head_bank,
  output logic head_pair,
  input logic head_pop,

  // bank whose full queue holds the skid back, a cycle ahead
  output logic [3:0] bank_wanted,

  output logic pending
);

  logic ready_q;
  logic arrive;
  logic [3:0] arrive_bank;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] remain;
  logic [DEPTH-1:0] next_held;
  logic [DEPTH-1:0][DEPTH-1:0] earlier;
  logic [DEPTH-1:0][3:0] entry_bank;
  logic [DEPTH-1:0] entry_pair;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_data;
  logic [DEPTH-1:0][8:0] entry_tag;
  logic [DEPTH-1:0] can_pop;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] remain_oldest;
  logic [3:0][1:0] bank_rows;
  logic [3:0] bank_room;
  logic [3:0] bank_empty;
  logic [3:0] sure_room;
  logic [3:0] next_wanted;
  logic next_stuck;
  int remain_count;
  int next_count;

  assign wb_ready = ready_q;
  assign arrive = wb_valid & wb_ready;
  assign arrive_bank = 4'b0001 << (wb_reg[1:0] + {1'b0, wb_row} + wb_warp[1:0]);

  // Count the rows of each bank queue here, from the rows passed on and the
  // banks' writes, so that the pick below waits on no wire from the banks.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_rows[b] <= 2'd0;
      end else begin
        bank_rows[b] <= bank_rows[b] + 2'(head_pop && head_bank[b]) - 2'(bank_drain[b]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_room
    assign bank_room[b] = bank_rows[b] != 2'd2;
    assign bank_empty[b] = bank_rows[b] == 2'd0;
  end

  // Pick the oldest row whose bank has room. earlier[i][j] is set while row j
  // arrived before row i.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      can_pop[i] = held[i] && (entry_bank[i] & bank_room) != 4'b0000;
    end
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = can_pop[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && earlier[i][j] && can_pop[j]) pick[i] = 1'b0;
      end
    end
  end

  // count the rows that stay
  assign remain = held & ~(head_pop ? pick : '0);
  assign next_held = remain | (arrive ? write_slot : '0);
  always_comb begin
    remain_count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      remain_count += int'(remain[i]);
    end
  end

  // Ready is decided a cycle ahead without the pin, so it counts the row that
  // may arrive in the current cycle. It falls for one cycle at a time, because
  // a full skid always has a row whose bank has room (below).
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      held <= '0;
      write_slot <= 1;
    end else begin
      ready_q <= remain_count <= DEPTH - 2 || (remain_count == DEPTH - 1 && !wb_ready);
      held <= next_held;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!next_held[i]) write_slot <= 1 << i;
      end
    end
  end

  // order the arriving row after every row that stays
  always_ff @(posedge clk) begin
    if (arrive) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_slot[i]) begin
          for (int j = 0; j < DEPTH; j++) begin
            earlier[i][j] <= remain[j];
            earlier[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // When the skid will hold all but one row next cycle and none of them is
  // sure of room, the oldest row's bank is wanted. Its full queue then takes
  // its macro pair from the reads, so that the row can move on before the skid
  // fills. A bank is sure of room when it holds at most one row after this
  // cycle even if it writes none.
  assign sure_room = bank_empty | (bank_room & ~(head_pop ? head_bank : 4'b0000));
  always_comb begin
    next_wanted = 4'b0000;
    next_count = remain_count + int'(arrive);
    next_stuck = !(arrive && (arrive_bank & sure_room) != 4'b0000);
    for (int i = 0; i < DEPTH; i++) begin
      if (remain[i] && (entry_bank[i] & sure_room) != 4'b0000) next_stuck = 1'b0;
      remain_oldest[i] = remain[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && earlier[i][j] && remain[j]) remain_oldest[i] = 1'b0;
      end
      if (remain_oldest[i]) next_wanted = next_wanted | entry_bank[i];
    end
    if (next_count < DEPTH - 1 || !next_stuck) next_wanted = 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wanted <= 4'b0000;
    end else begin
      bank_wanted <= next_wanted;
    end
  end

  // Capture rows on their own gated clocks. The write slot is always free
  // while ready is high, so its gate opens on ready alone and the valid pin
  // stays out of the enable, whose check sits far up the clock tree.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    isu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst | (ready_q & write_slot[i])),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [ROW_BITS-1:0] data;
    logic [8:0] tag;
    logic [3:0] bank;
    logic pair;

    always_ff @(posedge entry_clk) begin
      data <= wb_data;
      tag <= {wb_warp, wb_reg, wb_row};
      bank <= arrive_bank;
      pair <= isu_pkg::bank_row(wb_warp, wb_reg, wb_row)[6];
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
    assign entry_bank[i] = bank;
    assign entry_pair[i] = pair;
  end

  // present the picked row
  always_comb begin
    head_data = '0;
    {head_warp, head_reg, head_row} = '0;
    head_bank = 4'b0000;
    head_pair = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({ROW_BITS{pick[i]}} & entry_data[i]);
      {head_warp, head_reg, head_row} = {head_warp, head_reg, head_row} | ({9{pick[i]}} & entry_tag[i]);
      head_bank = head_bank | ({4{pick[i]}} & entry_bank[i]);
      head_pair = head_pair | (pick[i] & entry_pair[i]);
    end
  end
  assign head_valid = |can_pop;
  assign pending = |held;

endmodule
