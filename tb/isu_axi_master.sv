// AXI4-Lite master on the cluster's AXI clock

module isu_axi_master (
  input logic clk,
  input logic rst_n,
  input logic axi_phase,

  output logic s_axi_awvalid,
  input logic s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic s_axi_wvalid,
  input logic s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0] s_axi_wstrb,
  input logic s_axi_bvalid,
  output logic s_axi_bready,
  input logic [1:0] s_axi_bresp,
  output logic s_axi_arvalid,
  input logic s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input logic s_axi_rvalid,
  output logic s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,

  input int ready_percent
);

  // AXI cycles by which a write's data valid trails its address valid;
  // negative when the data leads
  int write_skew;

  // hold rready low, so that a read answer waits
  bit hold_rready;

  longint cycle;

  // write state
  bit write_request;
  bit write_active;
  bit address_sent;
  bit data_sent;
  bit write_finished;
  bit write_aborted;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  longint write_accept_cycle;
  longint write_answer_cycle;
  bit response_waiting;
  logic [1:0] response_held;
  int address_hold;
  int data_hold;
  longint address_valid_cycle;
  longint data_valid_cycle;

  // read state
  bit read_request;
  bit read_active;
  bit read_sent;
  bit read_finished;
  bit read_aborted;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  longint read_accept_cycle;
  bit data_waiting;
  logic [33:0] data_held;

  // next port values
  logic awvalid_next, wvalid_next, bready_next, arvalid_next, rready_next;

  initial begin
    cycle = 0;
    write_skew = 0;
    hold_rready = 0;
    address_hold = 0;
    data_hold = 0;
    write_request = 0;
    write_active = 0;
    read_request = 0;
    read_active = 0;
    write_finished = 0;
    read_finished = 0;
    response_waiting = 0;
    data_waiting = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    awvalid_next = 1'b0;
    wvalid_next = 1'b0;
    bready_next = 1'b0;
    arvalid_next = 1'b0;
    rready_next = 1'b0;
  end

  function automatic void fail(string text);
    $display("BENCH FAIL axi at cycle %0d: %s", cycle, text);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // abandon accepted transfers that a reset cut off
    if (!rst_n) begin
      if (write_active && (address_sent || data_sent)) begin
        write_active = 0;
        write_aborted = 1;
        write_finished = 1;
      end
      if (read_active && read_sent) begin
        read_active = 0;
        read_aborted = 1;
        read_finished = 1;
      end
      response_waiting = 0;
      data_waiting = 0;
    end

    // act only on rising edges of the AXI clock
    if (axi_phase) begin

      // held responses stay until taken
      if (response_waiting && rst_n && (!s_axi_bvalid || s_axi_bresp !== response_held))
        fail("bvalid or bresp changed before bready took the response");
      if (data_waiting && rst_n && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== data_held))
        fail("rvalid, rresp or rdata changed before rready took the data");

      // responses, with those of a reset's first cycles dropped
      if (s_axi_bvalid && s_axi_bready && rst_n) begin
        if (!(write_active && address_sent && data_sent))
          fail("bvalid with no write accepted");
        write_response = s_axi_bresp;
        write_answer_cycle = cycle;
        write_active = 0;
        write_finished = 1;
      end
      response_waiting = s_axi_bvalid && !s_axi_bready;
      response_held = s_axi_bresp;
      if (s_axi_rvalid && s_axi_rready && rst_n) begin
        if (!(read_active && read_sent))
          fail("rvalid with no read accepted");
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        read_active = 0;
        read_finished = 1;
      end
      data_waiting = s_axi_rvalid && !s_axi_rready;
      data_held = {s_axi_rresp, s_axi_rdata};

      // address and data transfers, on one edge as the slave's handshake states
      if (rst_n && (s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
        fail($sformatf("the address (awvalid %b awready %b) and the data (wvalid %b wready %b) of a write transferred on different edges",
                       s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready));
      if (s_axi_awvalid && s_axi_awready && rst_n) begin
        address_sent = 1;
        write_accept_cycle = cycle;
      end
      if (s_axi_wvalid && s_axi_wready && rst_n) data_sent = 1;
      if (s_axi_arvalid && s_axi_arready && rst_n) begin
        read_sent = 1;
        read_accept_cycle = cycle;
      end

      // count down the skew of a write's two valids
      if (address_hold > 0) address_hold--;
      if (data_hold > 0) data_hold--;

      // start queued transfers
      if (write_request && !write_active) begin
        write_request = 0;
        write_active = 1;
        address_sent = 0;
        data_sent = 0;
        address_hold = write_skew < 0 ? -write_skew : 0;
        data_hold = write_skew > 0 ? write_skew : 0;
      end
      if (read_request && !read_active) begin
        read_request = 0;
        read_active = 1;
        read_sent = 0;
      end

      awvalid_next = write_active && !address_sent && address_hold == 0;
      wvalid_next = write_active && !data_sent && data_hold == 0;
      if (awvalid_next && !s_axi_awvalid) address_valid_cycle = cycle;
      if (wvalid_next && !s_axi_wvalid) data_valid_cycle = cycle;
      bready_next = write_active && (ready_percent >= 100 || int'($urandom_range(99, 0)) < ready_percent);
      arvalid_next = read_active && !read_sent;
      rready_next = read_active && !hold_rready && (ready_percent >= 100 || int'($urandom_range(99, 0)) < ready_percent);
    end
  end

  // drive after the edge, so inputs hold across the AXI period
  always @(negedge clk) begin
    s_axi_awvalid <= awvalid_next;
    s_axi_wvalid <= wvalid_next;
    s_axi_bready <= bready_next;
    s_axi_arvalid <= arvalid_next;
    s_axi_rready <= rready_next;
    if (awvalid_next) s_axi_awaddr <= write_address;
    if (wvalid_next) begin
      s_axi_wdata <= write_data;
      s_axi_wstrb <= write_strobe;
    end
    if (arvalid_next) s_axi_araddr <= read_address;
  end

  // queue one write and one read
  task automatic post_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_finished = 0;
    write_aborted = 0;
    write_request = 1;
  endtask

  task automatic post_read(input logic [11:0] address);
    read_address = address;
    read_finished = 0;
    read_aborted = 0;
    read_request = 1;
  endtask

  task automatic wait_write(output logic [1:0] response);
    while (!write_finished) @(posedge clk);
    response = write_aborted ? isu_model::RESP_ABORTED : write_response;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] response);
    while (!read_finished) @(posedge clk);
    data = read_data;
    response = read_aborted ? isu_model::RESP_ABORTED : read_response;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response);
    post_write(address, data, strobe);
    wait_write(response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    post_read(address);
    wait_read(data, response);
  endtask

endmodule
