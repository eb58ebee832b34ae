// Spine slice beside one row of partitions

module isu_row_slice #(
  parameter int unsigned LANES = 16,
  parameter int unsigned ROW = 0
) (
  input logic clk,
  input logic row_rst_n,
  input logic scan_en,

  // ops from the distributor and to the partitions
  input logic [63:0] send_data,
  input logic [7:0] send_warp_mask,
  input logic [1:0] send_valid,
  output logic [1:0] op_valid,
  output logic [63:0] op_data,
  output logic [7:0] op_warp_mask,
  input logic [1:0] partition_op_credit,
  input logic [1:0][7:0] partition_op_free,
  output logic [1:0] op_credit,
  output logic [1:0][7:0] op_free,

  // memory requests from the partitions and south
  input logic [1:0] mreq_valid,
  output logic [1:0] mreq_ready,
  input logic [1:0] mreq_write,
  input logic [1:0][32*LANES-1:0] mreq_addr,
  input logic [1:0][32*LANES-1:0] mreq_data,
  input logic [1:0][LANES-1:0] mreq_mask,
  input logic [1:0][5:0] mreq_tag,
  output logic req_valid,
  input logic req_ready,
  output logic [64*LANES+LANES+9:0] req_payload,

  // token credits
  input logic [1:0][3:0] qpop,
  output logic [1:0][3:0] qcredit,

  // configuration and status
  input logic [15:0] control_cfg_kind,
  input logic [15:0] control_cfg_park,
  output logic [1:0][7:0] cfg_kind,
  output logic [1:0][7:0] cfg_park,
  input logic [1:0] partition_stat_issue,
  input logic [1:0][7:0] partition_stat_busy,
  input logic [1:0] partition_stat_queued,
  output logic [1:0] stat_issue,
  output logic [15:0] stat_busy,
  output logic [1:0] stat_queued,

  // memory BIST
  input logic control_bist_active,
  input logic [1:0] control_bist_cmd,
  input logic [5:0] control_bist_addr,
  input logic control_bist_data,
  output logic bist_active,
  output logic [1:0] bist_cmd,
  output logic [5:0] bist_addr,
  output logic bist_data,
  input logic [1:0][24:0] partition_bist_fail,
  output logic [49:0] bist_fail
);

  logic rst;

  // take the local reset from the row's pipeline flop
  assign rst = !row_rst_n;

  // op stage
  isu_op_slice u_op_slice (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .send_data(send_data),
    .send_warp_mask(send_warp_mask),
    .send_valid(send_valid),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_warp_mask(op_warp_mask),
    .partition_op_credit(partition_op_credit),
    .partition_op_free(partition_op_free),
    .op_credit(op_credit),
    .op_free(op_free)
  );

  // request merge
  isu_req_merge2 #(
    .LANES(LANES),
    .ROW(ROW)
  ) u_req_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_write(mreq_write),
    .mreq_addr(mreq_addr),
    .mreq_data(mreq_data),
    .mreq_mask(mreq_mask),
    .mreq_tag(mreq_tag),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_payload(req_payload)
  );

  // token credits
  isu_credit_slice u_credit_slice (
    .clk(clk),
    .rst(rst),
    .qpop(qpop),
    .qcredit(qcredit)
  );

  // register configuration, status and the BIST bus
  // These levels are not reset. They copy registers that are reset, and the
  // minimum reset length flushes them before anything reads them.
  always_ff @(posedge clk) begin
    cfg_kind <= control_cfg_kind;
    cfg_park <= control_cfg_park;
    stat_issue <= partition_stat_issue;
    stat_busy <= partition_stat_busy;
    stat_queued <= partition_stat_queued;
    bist_active <= control_bist_active;
    bist_cmd <= control_bist_cmd;
    bist_addr <= control_bist_addr;
    bist_data <= control_bist_data;
    bist_fail <= partition_bist_fail;
  end

endmodule
