// Writeback input skid

module isu_wb_port #(
  parameter int unsigned ROW_BITS = 512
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

  // oldest row, to the bank write queues
  output logic head_valid,
  output logic [ROW_BITS-1:0] head_data,
  output logic [2:0] head_warp,
  output logic [4:0] head_reg,
  output logic head_row,
  input logic head_pop,

  output logic pending
);

  logic ready_q;
  logic arrive;
  logic [1:0] held;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] remain;
  logic [1:0][ROW_BITS-1:0] entry_data;
  logic [1:0][8:0] entry_tag;

  assign wb_ready = ready_q;
  assign arrive = wb_valid & wb_ready;

  // Ready is decided a cycle ahead without the pin, so it counts the row that
  // may arrive in the current cycle. Two entries then keep one row a cycle.
  assign remain = held & ~(head_pop ? read_ptr : 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      held <= 2'b00;
      write_ptr <= 2'b01;
      read_ptr <= 2'b01;
    end else begin
      ready_q <= (remain == 2'b00) || (remain != 2'b11 && !wb_ready);
      held <= remain | (arrive ? write_ptr : 2'b00);
      if (arrive) begin
        write_ptr <= {write_ptr[0], write_ptr[1]};
      end
      if (head_pop) begin
        read_ptr <= {read_ptr[0], read_ptr[1]};
      end
    end
  end

  // Capture rows on their own gated clocks. The write slot is always free
  // while ready is high, so its gate opens on ready alone and the valid pin
  // stays out of the enable, whose check sits far up the clock tree.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    isu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst | (ready_q & write_ptr[i])),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [ROW_BITS-1:0] data;
    logic [8:0] tag;

    always_ff @(posedge entry_clk) begin
      data <= wb_data;
      tag <= {wb_warp, wb_reg, wb_row};
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
  end

  // present the oldest row
  assign head_valid = |held;
  assign head_data = read_ptr[0] ? entry_data[0] : entry_data[1];
  assign {head_warp, head_reg, head_row} = read_ptr[0] ? entry_tag[0] : entry_tag[1];
  assign pending = |held;

endmodule
