// Op distributor, north end

module isu_op_distributor (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic bist_running,

  // decoded ops from the port
  input logic op_valid,
  output logic op_ready,
  input logic [63:0] op_data,
  input logic [5:0] op_partition_mask,
  input logic [7:0] op_warp_mask,
  output logic [47:0] op_space,

  // head op to the row slices
  output logic [63:0] send_data,
  output logic [7:0] send_warp_mask,
  output logic [5:0] send_valid,

  // freed entries, through the row slice registers
  input logic [5:0][7:0] op_free,
  input logic [5:0] op_credit,

  // warps with ops between the port and their buffers
  output logic [47:0] pending
);

  import isu_pkg::*;

  localparam int unsigned ENTRY_BITS = 64 + 6 + 8;
  localparam int unsigned INTAKE_ENTRIES = 4;

  // input buffer, head entry first
  logic accept;
  logic [5:0] accept_targets;
  logic head_valid;
  logic [63:0] head_data;
  logic [5:0] head_targets;
  logic [7:0] head_warp_mask;
  logic next_valid;
  logic [ENTRY_BITS-1:0] next_entry;
  logic head_load;
  logic head_clock;
  logic next_load;
  logic next_clock;
  logic head_from_next;

  // delivery
  logic [PARTITIONS-1:0][WARPS-1:0] has_free;
  logic [PARTITIONS-1:0] has_intake;
  logic [PARTITIONS-1:0] target_ready;
  logic deliver;
  logic head_valid_next;
  logic next_valid_next;

  // accept while the ready register says so
  assign accept = op_valid && op_ready;

  // drop the partitions of an op without warps
  assign accept_targets = (op_warp_mask == '0) ? '0 : op_partition_mask;

  // check intake credits and warp buffer entries
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_target
    logic [7:0] warp_room;

    assign warp_room = ~head_warp_mask | has_free[p];
    assign target_ready[p] = !head_targets[p] || (has_intake[p] && &warp_room);
  end

  // deliver the head op to all its partitions at once
  assign deliver = head_valid && !bist_running && &target_ready;
  assign send_data = head_data;
  assign send_warp_mask = head_warp_mask;
  assign send_valid = deliver ? head_targets : '0;

  // move the ops along the two entries
  always_comb begin
    head_valid_next = head_valid;
    next_valid_next = next_valid;
    head_from_next = 1'b0;
    if (deliver) begin
      head_valid_next = next_valid || accept;
      next_valid_next = next_valid && accept;
      head_from_next = next_valid;
    end else if (accept) begin
      head_valid_next = 1'b1;
      next_valid_next = head_valid;
    end
  end

  assign head_load = (accept && (!head_valid || deliver)) || head_from_next || rst;
  assign next_load = (accept && head_valid && (next_valid || !deliver)) || rst;

  isu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  isu_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_next) begin
      {head_data, head_targets, head_warp_mask} <= next_entry;
    end else begin
      {head_data, head_targets, head_warp_mask} <= {op_data, accept_targets, op_warp_mask};
    end
  end

  always_ff @(posedge next_clock) begin
    next_entry <= {op_data, accept_targets, op_warp_mask};
  end

  // update the valid bits and the ready register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
      op_ready <= !next_valid_next && !bist_running;
    end
  end

  // track every warp buffer
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic taken;
    logic [2:0] intake;
    logic [2:0] intake_hold;
    logic [2:0] intake_take;

    assign taken = send_valid[p];

    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      logic selected;
      logic delivered;
      logic signed [4:0] space;
      logic signed [4:0] space_hold;
      logic signed [4:0] space_take;
      logic [3:0] free;
      logic [3:0] free_hold;
      logic [3:0] free_take;

      assign selected = accept && op_partition_mask[p] && op_warp_mask[w];
      assign delivered = taken && head_warp_mask[w];

      // count space, with both outcomes ready before the port's op arrives
      // Space goes down to -2, since a source that ignores op_space can
      // still fill both buffer entries for a full warp.
      assign space_hold = op_free[p][w] ? space + 5'sd1 : space;
      assign space_take = op_free[p][w] ? space : space - 5'sd1;

      always_ff @(posedge clk) begin
        if (rst) begin
          space <= 5'sd8;
        end else if (selected) begin
          space <= space_take;
        end else begin
          space <= space_hold;
        end
      end

      assign op_space[WARPS*p+w] = space >= 5'sd2;
      assign pending[WARPS*p+w] = space != 5'sd8;

      // count real free entries
      // Both outcomes are prepared before the delivery decision, which ends
      // late in the cycle and only selects one of them.
      assign free_hold = free + {3'b000, op_free[p][w]};
      assign free_take = free_hold - 4'd1;

      always_ff @(posedge clk) begin
        if (rst) begin
          free <= 4'd8;
          has_free[p][w] <= 1'b1;
        end else if (delivered) begin
          free <= free_take;
          has_free[p][w] <= free_take != '0;
        end else begin
          free <= free_hold;
          has_free[p][w] <= free_hold != '0;
        end
      end
    end

    // count intake credits
    assign intake_hold = intake + {2'b00, op_credit[p]};
    assign intake_take = intake_hold - 3'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        intake <= 3'(INTAKE_ENTRIES);
        has_intake[p] <= 1'b1;
      end else if (taken) begin
        intake <= intake_take;
        has_intake[p] <= intake_take != '0;
      end else begin
        intake <= intake_hold;
        has_intake[p] <= intake_hold != '0;
      end
    end
  end

endmodule
