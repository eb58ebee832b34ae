// Register file of four banks

module isu_regfile #(
  parameter int unsigned ROW_BITS = 512
) (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // reads from the bank scheduler
  input logic [3:0] read_en,
  input logic [3:0][6:0] read_addr,
  output logic [3:0][ROW_BITS-1:0] read_data,
  output logic [3:0] write_urgent,
  output logic [3:0] write_pair,

  // writeback row from the skid, whose bank queue has room
  input logic wb_valid,
  input logic [ROW_BITS-1:0] wb_data,
  input logic [2:0] wb_warp,
  input logic [4:0] wb_reg,
  input logic wb_row,
  input logic [3:0] wb_bank,
  input logic wb_pair,
  output logic wb_pop,
  input logic [3:0] wb_wanted,

  // rows written into the banks, for the scoreboard
  output logic [3:0] drain,
  output logic [3:0][2:0] drain_warp,
  output logic [3:0][4:0] drain_reg,
  output logic [3:0] drain_row,
  output logic pending,

  // memory BIST, SRAM index 4 * bank + macro
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic [15:0] bist_fail
);

  logic [3:0] bank_pending;

  // take the row into its bank
  assign wb_pop = wb_valid;
  assign pending = |bank_pending;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    isu_bank #(
      .ROW_BITS(ROW_BITS)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .test_enable(test_enable),
      .read_en(read_en[b]),
      .read_addr(read_addr[b]),
      .read_data(read_data[b]),
      .writeback_waits(wb_wanted[b]),
      .enqueue(wb_pop && wb_bank[b]),
      .enqueue_data(wb_data),
      .enqueue_warp(wb_warp),
      .enqueue_reg(wb_reg),
      .enqueue_row(wb_row),
      .enqueue_pair(wb_pair),
      .write_urgent(write_urgent[b]),
      .write_pair(write_pair[b]),
      .drain(drain[b]),
      .drain_warp(drain_warp[b]),
      .drain_reg(drain_reg[b]),
      .drain_row(drain_row[b]),
      .pending(bank_pending[b]),
      .bist_active(bist_active),
      .bist_cmd(bist_cmd),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_fail(bist_fail[4*b +: 4])
    );
  end

endmodule
