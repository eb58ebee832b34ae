// Op stage of one row slice

module isu_op_slice (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // head op from the distributor
  input logic [63:0] send_data,
  input logic [7:0] send_warp_mask,
  input logic [1:0] send_valid,

  // ops to the row's two partitions
  output logic [1:0] op_valid,
  output logic [63:0] op_data,
  output logic [7:0] op_warp_mask,

  // freed entries from the partitions and back to the distributor
  input logic [1:0] partition_op_credit,
  input logic [1:0][7:0] partition_op_free,
  output logic [1:0] op_credit,
  output logic [1:0][7:0] op_free
);

  logic op_load;
  logic op_clock;

  // load the op for either partition
  assign op_load = send_valid != '0 || rst;

  isu_clock_gate u_op_gate (
    .clk(clk),
    .enable(op_load),
    .test_enable(scan_en),
    .gated_clk(op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_data <= send_data;
    op_warp_mask <= send_warp_mask;
  end

  // register the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= '0;
    end else begin
      op_valid <= send_valid;
    end
  end

  // pass the freed entries north
  // The copy has no reset. The partition's pulse registers stay reset for
  // longer than it takes to flush it.
  always_ff @(posedge clk) begin
    op_credit <= partition_op_credit;
    op_free <= partition_op_free;
  end

endmodule
