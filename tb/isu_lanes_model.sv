// Lanes of one partition

module isu_lanes_model #(
  parameter int PARTITION = 0
) (
  input logic clk,
  input logic rst_n,

  // operand rows in
  input logic opnd_valid,
  output logic opnd_ready,
  input logic [1535:0] opnd_data,
  input logic [63:0] opnd_op,
  input logic [2:0] opnd_warp,
  input logic opnd_row,

  // writeback rows out
  output logic wb_valid,
  input logic wb_ready,
  output logic [511:0] wb_data,
  output logic [2:0] wb_warp,
  output logic [4:0] wb_reg,
  output logic wb_row,

  // behaviour
  input int ready_percent,
  input int latency_min,
  input int latency_max,
  input bit reorder,
  output int pending
);

  import isu_model::*;

  typedef struct {
    longint due;
    logic [511:0] data;
    logic [2:0] warp;
    logic [4:0] register;
    logic row;
  } writeback_t;

  // scheduled writebacks, in a fixed pool
  localparam int SLOTS = 512;
  bit used [SLOTS];
  writeback_t waiting [SLOTS];
  writeback_t presented;
  bit presenting;
  longint cycle;

  logic ready_next;
  logic valid_next;
  writeback_t data_next;

  initial begin
    opnd_ready = 1'b0;
    wb_valid = 1'b0;
    wb_data = '0;
    wb_warp = '0;
    wb_reg = '0;
    wb_row = 1'b0;
    ready_next = 1'b0;
    valid_next = 1'b0;
    presenting = 0;
    cycle = 0;
    pending = 0;
    for (int i = 0; i < SLOTS; i++) used[i] = 0;
  end

  always @(posedge clk) begin
    cycle++;

    // drop everything in reset
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) used[i] = 0;
      presenting = 0;
    end else begin

      // take an operand row and schedule its writeback
      if (opnd_valid && opnd_ready && op_writes(opnd_op)) begin
        writeback_t entry;
        automatic int free = -1;
        automatic int latency = latency_min == latency_max ? latency_min
                      : int'($urandom_range(latency_max, latency_min));
        entry.due = cycle + latency;
        entry.data = lane_result(opnd_op, PARTITION, int'(opnd_warp), int'(opnd_row), opnd_data);
        entry.warp = opnd_warp;
        entry.register = opnd_op[60:56];
        entry.row = opnd_row;
        for (int i = SLOTS - 1; i >= 0; i--) if (!used[i]) free = i;
        if (free < 0) begin
          $display("BENCH FAIL bench error: more than %0d writebacks outstanding", SLOTS);
          $finish;
        end
        used[free] = 1;
        waiting[free] = entry;
      end

      // retire the presented row
      if (wb_valid && wb_ready) presenting = 0;

      // present the next due row
      if (!presenting) begin
        automatic int chosen = -1;
        automatic int due_count = 0;
        automatic longint oldest = 0;

        // oldest due row, or a random due one when reordering
        for (int i = 0; i < SLOTS; i++) begin
          if (used[i] && waiting[i].due <= cycle + 1) begin
            due_count++;
            if (chosen < 0 || waiting[i].due < oldest) begin
              chosen = i;
              oldest = waiting[i].due;
            end
          end
        end
        if (due_count != 0 && reorder) begin
          automatic int pick = int'($urandom_range(due_count - 1, 0));
          for (int i = 0; i < SLOTS; i++) begin
            if (used[i] && waiting[i].due <= cycle + 1) begin
              if (pick == 0) chosen = i;
              pick--;
            end
          end
        end
        if (chosen >= 0) begin
          presented = waiting[chosen];
          used[chosen] = 0;
          presenting = 1;
        end
      end
    end

    valid_next = presenting;
    if (presenting) data_next = presented;
    ready_next = ready_percent >= 100 || int'($urandom_range(99, 0)) < ready_percent;
    pending = presenting ? 1 : 0;
    for (int i = 0; i < SLOTS; i++) pending += int'(used[i]);
  end

  // drive away from the active edge
  always @(negedge clk) begin
    opnd_ready <= ready_next;
    wb_valid <= valid_next;
    if (valid_next) begin
      wb_data <= data_next.data;
      wb_warp <= data_next.warp;
      wb_reg <= data_next.register;
      wb_row <= data_next.row;
    end
  end

endmodule
