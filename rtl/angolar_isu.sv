// Angolar-ISU thread-issue cluster

module angolar_isu #(
  parameter int unsigned LANES = 16
) (
  // clock, reset and scan
  input logic clk,
  input logic rst_n,
  input logic axi_phase,
  input logic scan_en,
  input logic test_mode,
  // Chains 0 to 15 pass the six partitions first; the flow stitches the spine's flops behind them.
  // verilator lint_off UNUSEDSIGNAL
  input logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out,

  // test access port
  input logic tck,
  input logic tms,
  input logic tdi,
  output logic tdo,
  input logic trst_n,

  // decoded ops
  input logic op_valid,
  output logic op_ready,
  input logic [63:0] op_data,
  input logic [5:0] op_partition_mask,
  input logic [7:0] op_warp_mask,
  output logic [47:0] op_space,

  // operands and writeback, partition 0
  output logic opnd0_valid,
  input logic opnd0_ready,
  output logic [3*32*LANES-1:0] opnd0_data,
  output logic [63:0] opnd0_op,
  output logic [2:0] opnd0_warp,
  output logic opnd0_row,
  input logic wb0_valid,
  output logic wb0_ready,
  input logic [32*LANES-1:0] wb0_data,
  input logic [2:0] wb0_warp,
  input logic [4:0] wb0_reg,
  input logic wb0_row,

  // operands and writeback, partition 1
  output logic opnd1_valid,
  input logic opnd1_ready,
  output logic [3*32*LANES-1:0] opnd1_data,
  output logic [63:0] opnd1_op,
  output logic [2:0] opnd1_warp,
  output logic opnd1_row,
  input logic wb1_valid,
  output logic wb1_ready,
  input logic [32*LANES-1:0] wb1_data,
  input logic [2:0] wb1_warp,
  input logic [4:0] wb1_reg,
  input logic wb1_row,

  // operands and writeback, partition 2
  output logic opnd2_valid,
  input logic opnd2_ready,
  output logic [3*32*LANES-1:0] opnd2_data,
  output logic [63:0] opnd2_op,
  output logic [2:0] opnd2_warp,
  output logic opnd2_row,
  input logic wb2_valid,
  output logic wb2_ready,
  input logic [32*LANES-1:0] wb2_data,
  input logic [2:0] wb2_warp,
  input logic [4:0] wb2_reg,
  input logic wb2_row,

  // operands and writeback, partition 3
  output logic opnd3_valid,
  input logic opnd3_ready,
  output logic [3*32*LANES-1:0] opnd3_data,
  output logic [63:0] opnd3_op,
  output logic [2:0] opnd3_warp,
  output logic opnd3_row,
  input logic wb3_valid,
  output logic wb3_ready,
  input logic [32*LANES-1:0] wb3_data,
  input logic [2:0] wb3_warp,
  input logic [4:0] wb3_reg,
  input logic wb3_row,

  // operands and writeback, partition 4
  output logic opnd4_valid,
  input logic opnd4_ready,
  output logic [3*32*LANES-1:0] opnd4_data,
  output logic [63:0] opnd4_op,
  output logic [2:0] opnd4_warp,
  output logic opnd4_row,
  input logic wb4_valid,
  output logic wb4_ready,
  input logic [32*LANES-1:0] wb4_data,
  input logic [2:0] wb4_warp,
  input logic [4:0] wb4_reg,
  input logic wb4_row,

  // operands and writeback, partition 5
  output logic opnd5_valid,
  input logic opnd5_ready,
  output logic [3*32*LANES-1:0] opnd5_data,
  output logic [63:0] opnd5_op,
  output logic [2:0] opnd5_warp,
  output logic opnd5_row,
  input logic wb5_valid,
  output logic wb5_ready,
  input logic [32*LANES-1:0] wb5_data,
  input logic [2:0] wb5_warp,
  input logic [4:0] wb5_reg,
  input logic wb5_row,

  // memory requests
  output logic mem_req_valid,
  input logic mem_req_ready,
  output logic mem_req_write,
  output logic [32*LANES-1:0] mem_req_addr,
  output logic [32*LANES-1:0] mem_req_data,
  output logic [LANES-1:0] mem_req_mask,
  output logic [8:0] mem_req_tag,

  // load returns
  input logic mem_ret_valid,
  input logic [32*LANES-1:0] mem_ret_data,
  input logic [8:0] mem_ret_tag,
  output logic mem_ret_credit,

  // AXI4-Lite slave
  input logic s_axi_awvalid,
  output logic s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic s_axi_wvalid,
  output logic s_axi_wready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input logic s_axi_arvalid,
  output logic s_axi_arready,
  input logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp
);

  localparam int unsigned ROW_BITS = 32 * LANES;
  localparam int unsigned REQ_BITS = 64 * LANES + LANES + 10;

  // reject lane counts that do not map onto whole macros
  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $error("LANES must be 8 or 16");
  end

  // resets and clocks
  logic north_rst;
  logic south_rst;
  logic [2:0] row_rst_n;
  logic ports_enable;
  logic axi_ports_enable;
  logic south_ports_enable;
  logic clk_axi;

  // op distribution
  logic [63:0] send_data;
  logic [7:0] send_warp_mask;
  logic [5:0] send_valid;
  logic [5:0][7:0] op_free;
  logic [5:0] op_credit;
  logic [47:0] pending;
  logic distributor_op_ready;
  logic [5:0] partition_op_valid;
  logic [2:0][63:0] row_op_data;
  logic [2:0][7:0] row_op_warp_mask;
  logic [5:0] partition_op_credit;
  logic [5:0][7:0] partition_op_free;

  // operands and writeback
  logic [5:0] partition_opnd_valid;
  logic [5:0] partition_wb_ready;

  // memory requests
  logic [5:0] mreq_valid;
  logic [5:0] mreq_ready;
  logic [5:0] mreq_write;
  logic [5:0][ROW_BITS-1:0] mreq_addr;
  logic [5:0][ROW_BITS-1:0] mreq_data;
  logic [5:0][LANES-1:0] mreq_mask;
  logic [5:0][5:0] mreq_tag;
  logic [2:0] row_req_valid;
  logic [2:0] row_req_ready;
  logic [2:0][REQ_BITS-1:0] row_req_payload;
  logic [2:0] south_valid;
  logic [2:0] south_ready;
  logic [2:0][REQ_BITS-1:0] south_payload;
  logic request_valid;

  // load returns
  logic [5:0] capture_target;
  logic [ROW_BITS-1:0] capture_data;
  logic [5:0] capture_tag;
  logic [3:0] stage1_target;
  logic [ROW_BITS-1:0] stage1_data;
  logic [5:0] stage1_tag;
  logic [1:0] stage0_target;
  logic [ROW_BITS-1:0] stage0_data;
  logic [5:0] stage0_tag;
  logic return_credit;

  // token credits
  logic [5:0][3:0] qpop;
  logic [5:0][3:0] qcredit;

  // configuration and status
  logic [47:0] control_cfg_kind;
  logic [47:0] control_cfg_park;
  logic [5:0][7:0] cfg_kind;
  logic [5:0][7:0] cfg_park;
  logic [5:0] partition_stat_issue;
  logic [5:0][7:0] partition_stat_busy;
  logic [5:0] partition_stat_queued;
  logic [5:0] stat_issue;
  logic [47:0] slice_stat_busy;
  logic [47:0] stat_busy;
  logic [5:0] stat_queued;

  // memory BIST
  logic bist_running;
  logic control_bist_active;
  logic [1:0] control_bist_cmd;
  logic [5:0] control_bist_addr;
  logic control_bist_data;
  logic [2:0] bist_active;
  logic [2:0][1:0] bist_cmd;
  logic [2:0][5:0] bist_addr;
  logic [2:0] bist_data;
  logic [5:0][24:0] partition_bist_fail;
  logic [149:0] bist_fail;

  // AXI handshakes from the registers
  logic control_awready;
  logic control_wready;
  logic control_bvalid;
  logic control_arready;
  logic control_rvalid;

  // reset pipeline
  isu_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ports_enable(ports_enable),
    .north_rst(north_rst),
    .south_rst(south_rst),
    .row_rst_n(row_rst_n)
  );

  // AXI clock
  // The enable is axi_phase alone. A reset term would add pulses during reset
  // and could leave clk_axi half a period off the AXI master's edge.
  isu_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_phase),
    .test_enable(test_mode),
    .gated_clk(clk_axi)
  );

  // hold the spine's handshakes low through the reset
  // The synchronized reset masks them before the logic behind them enters
  // reset, so no port accepts a transfer that the reset clears. Each
  // partition masks its own lane handshakes.
  assign op_ready = distributor_op_ready && ports_enable;
  assign opnd0_valid = partition_opnd_valid[0];
  assign opnd1_valid = partition_opnd_valid[1];
  assign opnd2_valid = partition_opnd_valid[2];
  assign opnd3_valid = partition_opnd_valid[3];
  assign opnd4_valid = partition_opnd_valid[4];
  assign opnd5_valid = partition_opnd_valid[5];
  assign wb0_ready = partition_wb_ready[0];
  assign wb1_ready = partition_wb_ready[1];
  assign wb2_ready = partition_wb_ready[2];
  assign wb3_ready = partition_wb_ready[3];
  assign wb4_ready = partition_wb_ready[4];
  assign wb5_ready = partition_wb_ready[5];
  assign mem_req_valid = request_valid && south_ports_enable;
  assign mem_ret_credit = return_credit && south_ports_enable;

  // retime the port enable to the south end
  // The memory port lies 800 um from the synchronizer. The copy still falls
  // a cycle before the south end enters reset.
  always_ff @(posedge clk) begin
    south_ports_enable <= ports_enable;
  end
  assign s_axi_awready = control_awready && axi_ports_enable;
  assign s_axi_wready = control_wready && axi_ports_enable;
  assign s_axi_bvalid = control_bvalid && axi_ports_enable;
  assign s_axi_arready = control_arready && axi_ports_enable;
  assign s_axi_rvalid = control_rvalid && axi_ports_enable;

  // retime the port enable onto the AXI clock
  // The AXI outputs are timed against clk_axi, so their mask must change on
  // a clk_axi edge. The copy still falls before the registers enter reset.
  always_ff @(posedge clk_axi) begin
    axi_ports_enable <= ports_enable;
  end

  // Partition chains
  // Each chain runs through the partitions in order, so the partitions' scan pins are wired here and
  // the flow only adds the spine's flops between partition 5 and the scan output.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] partition_scan [0:6];
  // verilator lint_on UNUSEDSIGNAL

  assign partition_scan[0] = scan_in[15:0];

  // tie the scan outputs until the spine's flops are stitched
  assign scan_out = '0;

  // registers, BIST and TAP
  isu_control u_control (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst(north_rst),
    .ports_enable(ports_enable),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(control_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(control_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(control_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(control_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(control_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .cfg_kind(control_cfg_kind),
    .cfg_park(control_cfg_park),
    .stat_issue(stat_issue),
    .stat_busy(stat_busy),
    .stat_queued(stat_queued),
    .bist_running(bist_running),
    .bist_active(control_bist_active),
    .bist_cmd(control_bist_cmd),
    .bist_addr(control_bist_addr),
    .bist_data(control_bist_data),
    .bist_fail(bist_fail)
  );

  // count ops that have not reached their warp buffer as outstanding work
  assign stat_busy = slice_stat_busy | pending;

  // op distributor
  isu_op_distributor u_distributor (
    .clk(clk),
    .rst(north_rst),
    .scan_en(scan_en),
    .bist_running(bist_running),
    .op_valid(op_valid),
    .op_ready(distributor_op_ready),
    .op_data(op_data),
    .op_partition_mask(op_partition_mask),
    .op_warp_mask(op_warp_mask),
    .op_space(op_space),
    .send_data(send_data),
    .send_warp_mask(send_warp_mask),
    .send_valid(send_valid),
    .op_free(op_free),
    .op_credit(op_credit),
    .pending(pending)
  );

  // row slice 0
  isu_row_slice #(
    .LANES(LANES),
    .ROW(0)
  ) u_row_slice0 (
    .clk(clk),
    .row_rst_n(row_rst_n[0]),
    .scan_en(scan_en),
    .send_data(send_data),
    .send_warp_mask(send_warp_mask),
    .send_valid(send_valid[1:0]),
    .op_valid(partition_op_valid[1:0]),
    .op_data(row_op_data[0]),
    .op_warp_mask(row_op_warp_mask[0]),
    .partition_op_credit(partition_op_credit[1:0]),
    .partition_op_free(partition_op_free[1:0]),
    .op_credit(op_credit[1:0]),
    .op_free(op_free[1:0]),
    .mreq_valid(mreq_valid[1:0]),
    .mreq_ready(mreq_ready[1:0]),
    .mreq_write(mreq_write[1:0]),
    .mreq_addr(mreq_addr[1:0]),
    .mreq_data(mreq_data[1:0]),
    .mreq_mask(mreq_mask[1:0]),
    .mreq_tag(mreq_tag[1:0]),
    .req_valid(row_req_valid[0]),
    .req_ready(row_req_ready[0]),
    .req_payload(row_req_payload[0]),
    .qpop(qpop[1:0]),
    .qcredit(qcredit[1:0]),
    .control_cfg_kind(control_cfg_kind[15:0]),
    .control_cfg_park(control_cfg_park[15:0]),
    .cfg_kind(cfg_kind[1:0]),
    .cfg_park(cfg_park[1:0]),
    .partition_stat_issue(partition_stat_issue[1:0]),
    .partition_stat_busy(partition_stat_busy[1:0]),
    .partition_stat_queued(partition_stat_queued[1:0]),
    .stat_issue(stat_issue[1:0]),
    .stat_busy(slice_stat_busy[15:0]),
    .stat_queued(stat_queued[1:0]),
    .control_bist_active(control_bist_active),
    .control_bist_cmd(control_bist_cmd),
    .control_bist_addr(control_bist_addr),
    .control_bist_data(control_bist_data),
    .bist_active(bist_active[0]),
    .bist_cmd(bist_cmd[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0]),
    .partition_bist_fail(partition_bist_fail[1:0]),
    .bist_fail(bist_fail[49:0])
  );

  // row slice 1
  isu_row_slice #(
    .LANES(LANES),
    .ROW(1)
  ) u_row_slice1 (
    .clk(clk),
    .row_rst_n(row_rst_n[1]),
    .scan_en(scan_en),
    .send_data(send_data),
    .send_warp_mask(send_warp_mask),
    .send_valid(send_valid[3:2]),
    .op_valid(partition_op_valid[3:2]),
    .op_data(row_op_data[1]),
    .op_warp_mask(row_op_warp_mask[1]),
    .partition_op_credit(partition_op_credit[3:2]),
    .partition_op_free(partition_op_free[3:2]),
    .op_credit(op_credit[3:2]),
    .op_free(op_free[3:2]),
    .mreq_valid(mreq_valid[3:2]),
    .mreq_ready(mreq_ready[3:2]),
    .mreq_write(mreq_write[3:2]),
    .mreq_addr(mreq_addr[3:2]),
    .mreq_data(mreq_data[3:2]),
    .mreq_mask(mreq_mask[3:2]),
    .mreq_tag(mreq_tag[3:2]),
    .req_valid(row_req_valid[1]),
    .req_ready(row_req_ready[1]),
    .req_payload(row_req_payload[1]),
    .qpop(qpop[3:2]),
    .qcredit(qcredit[3:2]),
    .control_cfg_kind(control_cfg_kind[31:16]),
    .control_cfg_park(control_cfg_park[31:16]),
    .cfg_kind(cfg_kind[3:2]),
    .cfg_park(cfg_park[3:2]),
    .partition_stat_issue(partition_stat_issue[3:2]),
    .partition_stat_busy(partition_stat_busy[3:2]),
    .partition_stat_queued(partition_stat_queued[3:2]),
    .stat_issue(stat_issue[3:2]),
    .stat_busy(slice_stat_busy[31:16]),
    .stat_queued(stat_queued[3:2]),
    .control_bist_active(control_bist_active),
    .control_bist_cmd(control_bist_cmd),
    .control_bist_addr(control_bist_addr),
    .control_bist_data(control_bist_data),
    .bist_active(bist_active[1]),
    .bist_cmd(bist_cmd[1]),
    .bist_addr(bist_addr[1]),
    .bist_data(bist_data[1]),
    .partition_bist_fail(partition_bist_fail[3:2]),
    .bist_fail(bist_fail[99:50])
  );

  // row slice 2
  isu_row_slice #(
    .LANES(LANES),
    .ROW(2)
  ) u_row_slice2 (
    .clk(clk),
    .row_rst_n(row_rst_n[2]),
    .scan_en(scan_en),
    .send_data(send_data),
    .send_warp_mask(send_warp_mask),
    .send_valid(send_valid[5:4]),
    .op_valid(partition_op_valid[5:4]),
    .op_data(row_op_data[2]),
    .op_warp_mask(row_op_warp_mask[2]),
    .partition_op_credit(partition_op_credit[5:4]),
    .partition_op_free(partition_op_free[5:4]),
    .op_credit(op_credit[5:4]),
    .op_free(op_free[5:4]),
    .mreq_valid(mreq_valid[5:4]),
    .mreq_ready(mreq_ready[5:4]),
    .mreq_write(mreq_write[5:4]),
    .mreq_addr(mreq_addr[5:4]),
    .mreq_data(mreq_data[5:4]),
    .mreq_mask(mreq_mask[5:4]),
    .mreq_tag(mreq_tag[5:4]),
    .req_valid(row_req_valid[2]),
    .req_ready(row_req_ready[2]),
    .req_payload(row_req_payload[2]),
    .qpop(qpop[5:4]),
    .qcredit(qcredit[5:4]),
    .control_cfg_kind(control_cfg_kind[47:32]),
    .control_cfg_park(control_cfg_park[47:32]),
    .cfg_kind(cfg_kind[5:4]),
    .cfg_park(cfg_park[5:4]),
    .partition_stat_issue(partition_stat_issue[5:4]),
    .partition_stat_busy(partition_stat_busy[5:4]),
    .partition_stat_queued(partition_stat_queued[5:4]),
    .stat_issue(stat_issue[5:4]),
    .stat_busy(slice_stat_busy[47:32]),
    .stat_queued(stat_queued[5:4]),
    .control_bist_active(control_bist_active),
    .control_bist_cmd(control_bist_cmd),
    .control_bist_addr(control_bist_addr),
    .control_bist_data(control_bist_data),
    .bist_active(bist_active[2]),
    .bist_cmd(bist_cmd[2]),
    .bist_addr(bist_addr[2]),
    .bist_data(bist_data[2]),
    .partition_bist_fail(partition_bist_fail[5:4]),
    .bist_fail(bist_fail[149:100])
  );

  // relay the long southward runs of rows 0 and 1
  isu_req_relay #(
    .WIDTH(REQ_BITS)
  ) u_req_relay0 (
    .clk(clk),
    .rst(south_rst),
    .scan_en(scan_en),
    .in_valid(row_req_valid[0]),
    .in_ready(row_req_ready[0]),
    .in_payload(row_req_payload[0]),
    .out_valid(south_valid[0]),
    .out_ready(south_ready[0]),
    .out_payload(south_payload[0])
  );

  isu_req_relay #(
    .WIDTH(REQ_BITS)
  ) u_req_relay1 (
    .clk(clk),
    .rst(south_rst),
    .scan_en(scan_en),
    .in_valid(row_req_valid[1]),
    .in_ready(row_req_ready[1]),
    .in_payload(row_req_payload[1]),
    .out_valid(south_valid[1]),
    .out_ready(south_ready[1]),
    .out_payload(south_payload[1])
  );

  // feed row 2 straight to the south arbiter
  assign south_valid[2] = row_req_valid[2];
  assign row_req_ready[2] = south_ready[2];
  assign south_payload[2] = row_req_payload[2];

  // south arbiter and memory request port
  isu_req_merge3 #(
    .WIDTH(REQ_BITS)
  ) u_req_merge3 (
    .clk(clk),
    .rst(south_rst),
    .scan_en(scan_en),
    .in_valid(south_valid),
    .in_ready(south_ready),
    .in_payload(south_payload),
    .out_valid(request_valid),
    .out_ready(mem_req_ready),
    .out_payload({mem_req_write, mem_req_addr, mem_req_data, mem_req_mask, mem_req_tag})
  );

  // load-return capture
  isu_return_router #(
    .LANES(LANES)
  ) u_return_router (
    .clk(clk),
    .rst(south_rst),
    .scan_en(scan_en),
    .mem_ret_valid(mem_ret_valid),
    .mem_ret_data(mem_ret_data),
    .mem_ret_tag(mem_ret_tag),
    .mem_ret_credit(return_credit),
    .return_target(capture_target),
    .return_data(capture_data),
    .return_tag(capture_tag)
  );

  // carry returns north to rows 1 and 0
  isu_return_stage #(
    .LANES(LANES),
    .TARGETS(4)
  ) u_return_stage1 (
    .clk(clk),
    .rst(!row_rst_n[1]),
    .scan_en(scan_en),
    .in_target(capture_target[3:0]),
    .in_data(capture_data),
    .in_tag(capture_tag),
    .out_target(stage1_target),
    .out_data(stage1_data),
    .out_tag(stage1_tag)
  );

  isu_return_stage #(
    .LANES(LANES),
    .TARGETS(2)
  ) u_return_stage0 (
    .clk(clk),
    .rst(!row_rst_n[0]),
    .scan_en(scan_en),
    .in_target(stage1_target[1:0]),
    .in_data(stage1_data),
    .in_tag(stage1_tag),
    .out_target(stage0_target),
    .out_data(stage0_data),
    .out_tag(stage0_tag)
  );

  // verilator lint_off PINCONNECTEMPTY

  // partition 0, row 0 west
  issue_partition u_partition0 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(partition_scan[0]),
    .scan_out(partition_scan[1]),
    .op_valid(partition_op_valid[0]),
    .op_data(row_op_data[0]),
    .op_warp_mask(row_op_warp_mask[0]),
    .op_credit(partition_op_credit[0]),
    .op_free(partition_op_free[0]),
    .opnd_valid(partition_opnd_valid[0]),
    .opnd_ready(opnd0_ready),
    .opnd_data(opnd0_data),
    .opnd_op(opnd0_op),
    .opnd_warp(opnd0_warp),
    .opnd_row(opnd0_row),
    .wb_valid(wb0_valid),
    .wb_ready(partition_wb_ready[0]),
    .wb_data(wb0_data),
    .wb_warp(wb0_warp),
    .wb_reg(wb0_reg),
    .wb_row(wb0_row),
    .mreq_valid(mreq_valid[0]),
    .mreq_ready(mreq_ready[0]),
    .mreq_write(mreq_write[0]),
    .mreq_addr(mreq_addr[0]),
    .mreq_data(mreq_data[0]),
    .mreq_mask(mreq_mask[0]),
    .mreq_tag(mreq_tag[0]),
    .lret_valid(stage0_target[0]),
    .lret_data(stage0_data),
    .lret_tag(stage0_tag),
    .qcredit(qcredit[0]),
    .qpop(qpop[0]),
    .cfg_kind(cfg_kind[0]),
    .cfg_park(cfg_park[0]),
    .stat_issue(partition_stat_issue[0]),
    .stat_busy(partition_stat_busy[0]),
    .stat_queued(partition_stat_queued[0]),
    .bist_active(bist_active[0]),
    .bist_cmd(bist_cmd[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0]),
    .bist_fail(partition_bist_fail[0])
  );

  // partition 1, row 0 east
  issue_partition u_partition1 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(partition_scan[1]),
    .scan_out(partition_scan[2]),
    .op_valid(partition_op_valid[1]),
    .op_data(row_op_data[0]),
    .op_warp_mask(row_op_warp_mask[0]),
    .op_credit(partition_op_credit[1]),
    .op_free(partition_op_free[1]),
    .opnd_valid(partition_opnd_valid[1]),
    .opnd_ready(opnd1_ready),
    .opnd_data(opnd1_data),
    .opnd_op(opnd1_op),
    .opnd_warp(opnd1_warp),
    .opnd_row(opnd1_row),
    .wb_valid(wb1_valid),
    .wb_ready(partition_wb_ready[1]),
    .wb_data(wb1_data),
    .wb_warp(wb1_warp),
    .wb_reg(wb1_reg),
    .wb_row(wb1_row),
    .mreq_valid(mreq_valid[1]),
    .mreq_ready(mreq_ready[1]),
    .mreq_write(mreq_write[1]),
    .mreq_addr(mreq_addr[1]),
    .mreq_data(mreq_data[1]),
    .mreq_mask(mreq_mask[1]),
    .mreq_tag(mreq_tag[1]),
    .lret_valid(stage0_target[1]),
    .lret_data(stage0_data),
    .lret_tag(stage0_tag),
    .qcredit(qcredit[1]),
    .qpop(qpop[1]),
    .cfg_kind(cfg_kind[1]),
    .cfg_park(cfg_park[1]),
    .stat_issue(partition_stat_issue[1]),
    .stat_busy(partition_stat_busy[1]),
    .stat_queued(partition_stat_queued[1]),
    .bist_active(bist_active[0]),
    .bist_cmd(bist_cmd[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0]),
    .bist_fail(partition_bist_fail[1])
  );

  // partition 2, row 1 west
  issue_partition u_partition2 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(partition_scan[2]),
    .scan_out(partition_scan[3]),
    .op_valid(partition_op_valid[2]),
    .op_data(row_op_data[1]),
    .op_warp_mask(row_op_warp_mask[1]),
    .op_credit(partition_op_credit[2]),
    .op_free(partition_op_free[2]),
    .opnd_valid(partition_opnd_valid[2]),
    .opnd_ready(opnd2_ready),
    .opnd_data(opnd2_data),
    .opnd_op(opnd2_op),
    .opnd_warp(opnd2_warp),
    .opnd_row(opnd2_row),
    .wb_valid(wb2_valid),
    .wb_ready(partition_wb_ready[2]),
    .wb_data(wb2_data),
    .wb_warp(wb2_warp),
    .wb_reg(wb2_reg),
    .wb_row(wb2_row),
    .mreq_valid(mreq_valid[2]),
    .mreq_ready(mreq_ready[2]),
    .mreq_write(mreq_write[2]),
    .mreq_addr(mreq_addr[2]),
    .mreq_data(mreq_data[2]),
    .mreq_mask(mreq_mask[2]),
    .mreq_tag(mreq_tag[2]),
    .lret_valid(stage1_target[2]),
    .lret_data(stage1_data),
    .lret_tag(stage1_tag),
    .qcredit(qcredit[2]),
    .qpop(qpop[2]),
    .cfg_kind(cfg_kind[2]),
    .cfg_park(cfg_park[2]),
    .stat_issue(partition_stat_issue[2]),
    .stat_busy(partition_stat_busy[2]),
    .stat_queued(partition_stat_queued[2]),
    .bist_active(bist_active[1]),
    .bist_cmd(bist_cmd[1]),
    .bist_addr(bist_addr[1]),
    .bist_data(bist_data[1]),
    .bist_fail(partition_bist_fail[2])
  );

  // partition 3, row 1 east
  issue_partition u_partition3 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(partition_scan[3]),
    .scan_out(partition_scan[4]),
    .op_valid(partition_op_valid[3]),
    .op_data(row_op_data[1]),
    .op_warp_mask(row_op_warp_mask[1]),
    .op_credit(partition_op_credit[3]),
    .op_free(partition_op_free[3]),
    .opnd_valid(partition_opnd_valid[3]),
    .opnd_ready(opnd3_ready),
    .opnd_data(opnd3_data),
    .opnd_op(opnd3_op),
    .opnd_warp(opnd3_warp),
    .opnd_row(opnd3_row),
    .wb_valid(wb3_valid),
    .wb_ready(partition_wb_ready[3]),
    .wb_data(wb3_data),
    .wb_warp(wb3_warp),
    .wb_reg(wb3_reg),
    .wb_row(wb3_row),
    .mreq_valid(mreq_valid[3]),
    .mreq_ready(mreq_ready[3]),
    .mreq_write(mreq_write[3]),
    .mreq_addr(mreq_addr[3]),
    .mreq_data(mreq_data[3]),
    .mreq_mask(mreq_mask[3]),
    .mreq_tag(mreq_tag[3]),
    .lret_valid(stage1_target[3]),
    .lret_data(stage1_data),
    .lret_tag(stage1_tag),
    .qcredit(qcredit[3]),
    .qpop(qpop[3]),
    .cfg_kind(cfg_kind[3]),
    .cfg_park(cfg_park[3]),
    .stat_issue(partition_stat_issue[3]),
    .stat_busy(partition_stat_busy[3]),
    .stat_queued(partition_stat_queued[3]),
    .bist_active(bist_active[1]),
    .bist_cmd(bist_cmd[1]),
    .bist_addr(bist_addr[1]),
    .bist_data(bist_data[1]),
    .bist_fail(partition_bist_fail[3])
  );

  // partition 4, row 2 west
  issue_partition u_partition4 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(partition_scan[4]),
    .scan_out(partition_scan[5]),
    .op_valid(partition_op_valid[4]),
    .op_data(row_op_data[2]),
    .op_warp_mask(row_op_warp_mask[2]),
    .op_credit(partition_op_credit[4]),
    .op_free(partition_op_free[4]),
    .opnd_valid(partition_opnd_valid[4]),
    .opnd_ready(opnd4_ready),
    .opnd_data(opnd4_data),
    .opnd_op(opnd4_op),
    .opnd_warp(opnd4_warp),
    .opnd_row(opnd4_row),
    .wb_valid(wb4_valid),
    .wb_ready(partition_wb_ready[4]),
    .wb_data(wb4_data),
    .wb_warp(wb4_warp),
    .wb_reg(wb4_reg),
    .wb_row(wb4_row),
    .mreq_valid(mreq_valid[4]),
    .mreq_ready(mreq_ready[4]),
    .mreq_write(mreq_write[4]),
    .mreq_addr(mreq_addr[4]),
    .mreq_data(mreq_data[4]),
    .mreq_mask(mreq_mask[4]),
    .mreq_tag(mreq_tag[4]),
    .lret_valid(capture_target[4]),
    .lret_data(capture_data),
    .lret_tag(capture_tag),
    .qcredit(qcredit[4]),
    .qpop(qpop[4]),
    .cfg_kind(cfg_kind[4]),
    .cfg_park(cfg_park[4]),
    .stat_issue(partition_stat_issue[4]),
    .stat_busy(partition_stat_busy[4]),
    .stat_queued(partition_stat_queued[4]),
    .bist_active(bist_active[2]),
    .bist_cmd(bist_cmd[2]),
    .bist_addr(bist_addr[2]),
    .bist_data(bist_data[2]),
    .bist_fail(partition_bist_fail[4])
  );

  // partition 5, row 2 east
  issue_partition u_partition5 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(partition_scan[5]),
    .scan_out(partition_scan[6]),
    .op_valid(partition_op_valid[5]),
    .op_data(row_op_data[2]),
    .op_warp_mask(row_op_warp_mask[2]),
    .op_credit(partition_op_credit[5]),
    .op_free(partition_op_free[5]),
    .opnd_valid(partition_opnd_valid[5]),
    .opnd_ready(opnd5_ready),
    .opnd_data(opnd5_data),
    .opnd_op(opnd5_op),
    .opnd_warp(opnd5_warp),
    .opnd_row(opnd5_row),
    .wb_valid(wb5_valid),
    .wb_ready(partition_wb_ready[5]),
    .wb_data(wb5_data),
    .wb_warp(wb5_warp),
    .wb_reg(wb5_reg),
    .wb_row(wb5_row),
    .mreq_valid(mreq_valid[5]),
    .mreq_ready(mreq_ready[5]),
    .mreq_write(mreq_write[5]),
    .mreq_addr(mreq_addr[5]),
    .mreq_data(mreq_data[5]),
    .mreq_mask(mreq_mask[5]),
    .mreq_tag(mreq_tag[5]),
    .lret_valid(capture_target[5]),
    .lret_data(capture_data),
    .lret_tag(capture_tag),
    .qcredit(qcredit[5]),
    .qpop(qpop[5]),
    .cfg_kind(cfg_kind[5]),
    .cfg_park(cfg_park[5]),
    .stat_issue(partition_stat_issue[5]),
    .stat_busy(partition_stat_busy[5]),
    .stat_queued(partition_stat_queued[5]),
    .bist_active(bist_active[2]),
    .bist_cmd(bist_cmd[2]),
    .bist_addr(bist_addr[2]),
    .bist_data(bist_data[2]),
    .bist_fail(partition_bist_fail[5])
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
