// Issue partition

module issue_partition #(
  parameter int unsigned LANES = 16
) (
  // clock, reset and scan
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode,
  input logic [15:0] scan_in,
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

endmodule
