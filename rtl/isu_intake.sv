// Op intake and warp op buffers

module isu_intake (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // ops from the spine, straight from the partition's pins
  input logic op_valid,
  input logic [63:0] op_data,
  input logic [7:0] op_warp_mask,
  output logic op_credit,
  output logic [7:0] op_free,

  // head op of each warp, to the issue select
  output logic [7:0] head_valid,
  output logic [7:0][63:0] head_op,
  input logic [7:0] consume,
  output logic [7:0] warp_buffered,

  // memory BIST
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic bist_fail
);

endmodule
