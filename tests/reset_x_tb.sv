// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;

`ifdef TOP_LEVEL
  logic axi_phase;
  logic tck;
  logic trst_n;
  logic tdo;
  logic op_ready;
  logic [47:0] op_space;
  logic [5:0] opnd_valid;
  logic [5:0] wb_ready;
  logic mem_req_valid;
  logic mem_ret_credit;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [1:0] s_axi_rresp;
  bit tap_reset_done;

  // Tie one partition's ports
  `define PARTITION_PORTS(p) \
    .opnd``p``_valid(opnd_valid[p]), \
    .opnd``p``_ready(1'b1), \
    .opnd``p``_data(), \
    .opnd``p``_op(), \
    .opnd``p``_warp(), \
    .opnd``p``_row(), \
    .wb``p``_valid(1'b0), \
    .wb``p``_ready(wb_ready[p]), \
    .wb``p``_data(512'b0), \
    .wb``p``_warp(3'b0), \
    .wb``p``_reg(5'b0), \
    .wb``p``_row(1'b0),

  angolar_isu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(17'b0),
    .scan_out(),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(64'b0),
    .op_partition_mask(6'b0),
    .op_warp_mask(8'b0),
    .op_space(op_space),
    `PARTITION_PORTS(0)
    `PARTITION_PORTS(1)
    `PARTITION_PORTS(2)
    `PARTITION_PORTS(3)
    `PARTITION_PORTS(4)
    `PARTITION_PORTS(5)
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_write(),
    .mem_req_addr(),
    .mem_req_data(),
    .mem_req_mask(),
    .mem_req_tag(),
    .mem_ret_valid(1'b0),
    .mem_ret_data(512'b0),
    .mem_ret_tag(9'b0),
    .mem_ret_credit(mem_ret_credit),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'b0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(s_axi_rresp)
  );

  // List unknown control outputs
  function automatic string unknown_outputs();
    string list = "";
    if ($isunknown(op_ready)) list = {list, " op_ready"};
    if ($isunknown(op_space)) list = {list, " op_space"};
    if ($isunknown(opnd_valid)) list = {list, $sformatf(" opnd_valid=%b", opnd_valid)};
    if ($isunknown(wb_ready)) list = {list, $sformatf(" wb_ready=%b", wb_ready)};
    if ($isunknown(mem_req_valid)) list = {list, " mem_req_valid"};
    if ($isunknown(mem_ret_credit)) list = {list, " mem_ret_credit"};
    if ($isunknown(s_axi_awready)) list = {list, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) list = {list, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) list = {list, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp)) list = {list, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) list = {list, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) list = {list, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp)) list = {list, " s_axi_rresp"};
    if (tap_reset_done && $isunknown(tdo)) list = {list, " tdo"};
    return list;
  endfunction

  // Run the AXI phase and tck
  initial begin
    axi_phase = 1'b0;
    forever @(posedge clk) axi_phase <= ~axi_phase;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end
`else
  logic op_credit;
  logic [7:0] op_free;
  logic opnd_valid;
  logic wb_ready;
  logic mreq_valid;
  logic [3:0] qpop;
  logic stat_issue;
  logic [7:0] stat_busy;
  logic stat_queued;
  logic [24:0] bist_fail;

  issue_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(16'b0),
    .scan_out(),
    .op_valid(1'b0),
    .op_data(64'b0),
    .op_warp_mask(8'b0),
    .op_credit(op_credit),
    .op_free(op_free),
    .opnd_valid(opnd_valid),
    .opnd_ready(1'b1),
    .opnd_data(),
    .opnd_op(),
    .opnd_warp(),
    .opnd_row(),
    .wb_valid(1'b0),
    .wb_ready(wb_ready),
    .wb_data(512'b0),
    .wb_warp(3'b0),
    .wb_reg(5'b0),
    .wb_row(1'b0),
    .mreq_valid(mreq_valid),
    .mreq_ready(1'b1),
    .mreq_write(),
    .mreq_addr(),
    .mreq_data(),
    .mreq_mask(),
    .mreq_tag(),
    .lret_valid(1'b0),
    .lret_data(512'b0),
    .lret_tag(6'b0),
    .qcredit(4'b0),
    .qpop(qpop),
    .cfg_kind(8'h00),
    .cfg_park(8'hff),
    .stat_issue(stat_issue),
    .stat_busy(stat_busy),
    .stat_queued(stat_queued),
    .bist_active(1'b0),
    .bist_cmd(2'b0),
    .bist_addr(6'b0),
    .bist_data(1'b0),
    .bist_fail(bist_fail)
  );

  // List unknown control outputs
  function automatic string unknown_outputs();
    string list = "";
    if ($isunknown(op_credit)) list = {list, " op_credit"};
    if ($isunknown(op_free)) list = {list, $sformatf(" op_free=%b", op_free)};
    if ($isunknown(opnd_valid)) list = {list, " opnd_valid"};
    if ($isunknown(wb_ready)) list = {list, " wb_ready"};
    if ($isunknown(mreq_valid)) list = {list, " mreq_valid"};
    if ($isunknown(qpop)) list = {list, $sformatf(" qpop=%b", qpop)};
    if ($isunknown(stat_issue)) list = {list, " stat_issue"};
    if ($isunknown(stat_busy)) list = {list, $sformatf(" stat_busy=%b", stat_busy)};
    if ($isunknown(stat_queued)) list = {list, " stat_queued"};
    if ($isunknown(bist_fail)) list = {list, " bist_fail"};
    return list;
  endfunction
`endif

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    int failures = 0;
    string unknown;

    // Assert both resets
    $display("reset: rst_n low for %0d clk cycles from an unknown state", RESET_CYCLES);
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
`ifdef TOP_LEVEL
    trst_n = 1'b0;
    tap_reset_done = 0;
    fork
      begin
        #(TCK_PERIOD_NS);
        trst_n = 1'b1;
        tap_reset_done = 1;
        $display("reset: trst_n released at %0.3f ns", $realtime);
      end
    join_none
`endif

    // Hold rst_n 16 cycles
    @(negedge clk);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    unknown = unknown_outputs();
    if (unknown != "") begin
      $display("reset: FAIL at the end of the reset, unknown:%s", unknown);
      failures++;
    end
    rst_n = 1'b1;
    $display("reset: rst_n released at %0.3f ns", $realtime);

    // Watch the outputs
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      unknown = unknown_outputs();
      if (unknown != "") begin
        failures++;
        if (failures <= 5) $display("reset: FAIL in cycle %0d after the release, unknown:%s", cycle, unknown);
      end
    end
    $display("reset: %0d cycles after the release watched", WATCH_CYCLES);

    if (failures == 0) $display("RESET PASS");
    else $error("RESET FAIL, %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
