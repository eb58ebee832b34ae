// Registers, memory BIST and test access port

module isu_control (
  input logic clk,
  input logic clk_axi,
  input logic rst,
  input logic ports_enable,

  // AXI4-Lite slave on clk_axi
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
  output logic [1:0] s_axi_rresp,

  // test access port
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  output logic tdo,

  // partition configuration and status, eight bits a partition
  output logic [47:0] cfg_kind,
  output logic [47:0] cfg_park,
  input logic [5:0] stat_issue,
  input logic [47:0] stat_busy,
  input logic [5:0] stat_queued,

  // BIST command bus and results
  output logic bist_running,
  output logic bist_active,
  output logic [1:0] bist_cmd,
  output logic [5:0] bist_addr,
  output logic bist_data,
  input logic [149:0] bist_fail
);

  import isu_pkg::*;

  logic [5:0] partition_idle;
  logic [5:0][31:0] issued;
  logic [5:0] bist_status;
  logic [149:0] fail_result;
  logic start_toggle;
  logic register_start;
  logic tap_start;
  logic accepted;
  logic tap_request;
  logic tap_acknowledge;
  logic running;
  logic done;
  logic fail;
  logic refused;
  logic dropped;
  logic source;

  // find idle partitions
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_idle[p] = cfg_park[8*p +: 8] == 8'hff
        && stat_busy[8*p +: 8] == 8'h00
        && !stat_queued[p];
    end
  end

  // registers on clk_axi
  isu_axi_regs u_axi_regs (
    .clk_axi(clk_axi),
    .rst(rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_kind(cfg_kind),
    .cfg_park(cfg_park),
    .stat_busy(stat_busy),
    .stat_queued(stat_queued),
    .partition_idle(partition_idle),
    .issued(issued),
    .bist_status(bist_status),
    .fail_result(fail_result),
    .start_toggle(start_toggle)
  );

  // issued rows on clk
  isu_issue_counters u_issue_counters (
    .clk(clk),
    .rst(rst),
    .stat_issue(stat_issue),
    .issued(issued)
  );

  // memory BIST on clk
  isu_bist_sequencer u_bist_sequencer (
    .clk(clk),
    .rst(rst),
    .start_toggle(start_toggle),
    .register_start(register_start),
    .tap_start(tap_start),
    .accepted(accepted),
    .partitions_idle(&partition_idle),
    .bist_running(bist_running),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .running(running),
    .done(done),
    .fail(fail),
    .refused(refused),
    .source(source),
    .fail_result(fail_result)
  );

  // TAP handshake, core side
  isu_bist_handshake u_bist_handshake (
    .clk(clk),
    .rst(rst),
    .reset_pending(!ports_enable),
    .request(tap_request),
    .acknowledge(tap_acknowledge),
    .hold(register_start),
    .start(tap_start),
    .accepted(accepted),
    .dropped(dropped)
  );

  assign bist_status = {source, dropped, refused, fail, done, running};

  // test access port on tck
  isu_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .request(tap_request),
    .acknowledge(tap_acknowledge),
    .bist_status(bist_status),
    .fail_result(fail_result)
  );

endmodule
