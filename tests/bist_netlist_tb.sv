// Memory BIST through AXI and the TAP

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int SRAMS = 150;

  localparam logic [11:0] IDENT = 12'h000;
  localparam logic [11:0] BIST_CTRL = 12'h100;
  localparam logic [11:0] BIST_STAT = 12'h104;
  localparam logic [11:0] BIST_FAIL = 12'h110;

  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  logic clk;
  logic rst_n;
  logic axi_phase;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic op_ready;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Tie one partition's ports
  `define PARTITION_PORTS(p) \
    .opnd``p``_valid(), \
    .opnd``p``_ready(1'b1), \
    .opnd``p``_data(), \
    .opnd``p``_op(), \
    .opnd``p``_warp(), \
    .opnd``p``_row(), \
    .wb``p``_valid(1'b0), \
    .wb``p``_ready(), \
    .wb``p``_data(512'b0), \
    .wb``p``_warp(3'b0), \
    .wb``p``_reg(5'b0), \
    .wb``p``_row(1'b0),

  angolar_isu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'b0),
    .scan_out(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(64'b0),
    .op_partition_mask(6'b0),
    .op_warp_mask(8'b0),
    .op_space(),
    `PARTITION_PORTS(0)
    `PARTITION_PORTS(1)
    `PARTITION_PORTS(2)
    `PARTITION_PORTS(3)
    `PARTITION_PORTS(4)
    `PARTITION_PORTS(5)
    .mem_req_valid(),
    .mem_req_ready(1'b1),
    .mem_req_write(),
    .mem_req_addr(),
    .mem_req_data(),
    .mem_req_mask(),
    .mem_req_tag(),
    .mem_ret_valid(1'b0),
    .mem_ret_data(512'b0),
    .mem_ret_tag(9'b0),
    .mem_ret_credit(),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hf),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  int failures;
  logic [SRAMS-1:0] expected_fail;

  // Count a failed check
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      failures++;
      $display("bist: FAIL, %s", text);
    end
  endtask

  // Run the clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    axi_phase = 1'b0;
    forever @(posedge clk) axi_phase <= ~axi_phase;
  end

  initial begin
    tck = 1'b0;
    #3.3;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  // Mark the AXI edges
  bit after_axi_edge;
  always @(posedge clk) after_axi_edge = axi_phase;

  // Wait for an AXI slot
  // AXI inputs change on the falling clk edge after an AXI edge, away from the edges that sample them.
  task automatic axi_slot();
    do @(negedge clk); while (!after_axi_edge);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit accepted;
    axi_slot();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    do begin
      #0.05;
      accepted = s_axi_awready && s_axi_wready;
      axi_slot();
    end while (!accepted);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) axi_slot();
    response = s_axi_bresp;
    axi_slot();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;
    axi_slot();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      #0.05;
      accepted = s_axi_arready;
      axi_slot();
    end while (!accepted);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) axi_slot();
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_slot();
  endtask

  // Step the TAP
  task automatic tap_step(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  // Scan one TAP register
  task automatic tap_scan(input bit instruction, input int length, input logic [255:0] data_in,
                          output logic [255:0] data_out);
    logic seen;
    tap_step(1'b1, 1'b0, seen);
    if (instruction) tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], seen);
      data_out[i] = seen;
    end
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
  endtask

  // Check a finished run
  task automatic check_result(input string source, input logic [5:0] status, input logic [SRAMS-1:0] fail_bits,
                              input bit from_tap);
    int flagged = 0;
    check(status[0] === 1'b0 && status[1] === 1'b1, $sformatf("%s run not done, status %b", source, status));
    check(status[2] === |expected_fail, $sformatf("%s fail bit %b, expected %b", source, status[2], |expected_fail));
    check(status[3] === 1'b0, $sformatf("%s start was refused", source));
    check(status[5] === from_tap, $sformatf("%s source bit %b", source, status[5]));
    for (int i = 0; i < SRAMS; i++) begin
      if (fail_bits[i] === 1'b1) flagged++;
      if (fail_bits[i] !== expected_fail[i]) begin
        check(0, $sformatf("%s SRAM %0d (partition %0d, macro %0d) reads %b, expected %b",
                           source, i, i / 25, i % 25, fail_bits[i], expected_fail[i]));
      end
    end
    $display("bist: %s run done, %0d SRAMs flagged, %0d expected", source, flagged, $countones(expected_fail));
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [255:0] shifted;
    logic [SRAMS-1:0] fail_bits;
    int stuck_partition;
    int polls;

    failures = 0;
    expected_fail = '0;
    if ($value$plusargs("expected_stuck_partition=%d", stuck_partition)) begin
      for (int k = 0; k < 16; k++) expected_fail[25 * stuck_partition + k] = 1'b1;
      $display("bist: expecting fails in the 64x256 SRAMs of partition %0d", stuck_partition);
    end

    // Reset both domains
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_araddr = '0;
    #(TCK_PERIOD_NS * 1.5);
    trst_n = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    $display("bist: reset released at %0.1f ns", $realtime);

    // Read IDENT
    axi_read(IDENT, data, response);
    check(data === 32'h49535501 && response === 2'b00, $sformatf("IDENT reads %h, response %b", data, response));

    // Run BIST through AXI
    axi_write(BIST_CTRL, 32'h1, response);
    check(response === 2'b00, $sformatf("BIST_CTRL write response %b", response));
    $display("bist: started through AXI at %0.1f ns", $realtime);
    polls = 0;
    do begin
      repeat (50) @(negedge clk);
      axi_read(BIST_STAT, data, response);
      polls++;
    end while (data[1] !== 1'b1 && polls < 40);
    for (int i = 0; i < 5; i++) begin
      logic [31:0] word;
      axi_read(BIST_FAIL + 12'(4 * i), word, response);
      for (int j = 0; j < 32; j++) begin
        if (32 * i + j < SRAMS) fail_bits[32 * i + j] = word[j];
      end
    end
    check_result("AXI", data[5:0], fail_bits, 1'b0);

    // Read IDCODE
    tap_step(1'b0, 1'b0, shifted[0]);
    tap_scan(1, 4, {252'b0, IDCODE}, shifted);
    check(shifted[3:0] === 4'b0001, $sformatf("instruction register captures %b", shifted[3:0]));
    tap_scan(0, 32, '0, shifted);
    check(shifted[31:0] === 32'h1A150001, $sformatf("IDCODE reads %h", shifted[31:0]));
    $display("bist: IDCODE %h", shifted[31:0]);

    // Run BIST through the TAP
    tap_scan(1, 4, {252'b0, BIST_START}, shifted);
    tap_scan(0, 1, 256'b1, shifted);
    $display("bist: started through the TAP at %0.1f ns", $realtime);
    tap_scan(1, 4, {252'b0, BIST_STATUS}, shifted);
    polls = 0;
    do begin
      tap_scan(0, 156, '0, shifted);
      polls++;
    end while (!(shifted[1] === 1'b1 && shifted[5] === 1'b1) && polls < 20);
    check_result("TAP", shifted[5:0], shifted[155:6], 1'b1);

    if (failures == 0) $display("BIST PASS");
    else $error("BIST FAIL, %0d checks failed", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $error("BIST FAIL, watchdog");
    $finish;
  end

endmodule
