// AXI4-Lite register file

module isu_axi_regs (
  input logic clk_axi,
  input logic rst,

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
  output logic [1:0] s_axi_rresp,

  // configuration, eight bits a partition
  output logic [47:0] cfg_kind,
  output logic [47:0] cfg_park,

  // status from the clk domain, read without synchronizers
  input logic [47:0] stat_busy,
  input logic [5:0] stat_queued,
  input logic [5:0] partition_idle,
  input logic [5:0][31:0] issued,
  input logic [5:0] bist_status,
  input logic [149:0] fail_result,

  // start request, toggled once for each start
  output logic start_toggle
);

  import isu_pkg::*;

  localparam logic [31:0] IDENT = 32'h4953_5501;
  localparam logic [31:0] SHAPE = 32'h0008_0610;

  // word indices, the byte offset divided by four
  localparam logic [9:0] IDENT_INDEX = 10'h000;
  localparam logic [9:0] SHAPE_INDEX = 10'h001;
  localparam logic [9:0] KIND_INDEX = 10'h004;
  localparam logic [9:0] PARK_INDEX = 10'h00c;
  localparam logic [9:0] BUSY_INDEX = 10'h014;
  localparam logic [9:0] ISSUED_INDEX = 10'h01c;
  localparam logic [9:0] BIST_CTRL_INDEX = 10'h040;
  localparam logic [9:0] BIST_STAT_INDEX = 10'h041;
  localparam logic [9:0] BIST_FAIL_INDEX = 10'h044;
  localparam int unsigned FAIL_WORDS = 5;
  localparam int unsigned DONE_BIT = 1;

  logic [9:0] write_index;
  logic [9:0] read_index;
  logic write_ready;
  logic write_accept;
  logic write_mapped;
  logic write_error;
  logic read_accept;
  logic read_mapped;
  logic read_error;
  logic [31:0] read_word;
  logic [159:0] fail_words;

  // Ignore the byte lane of the address and the unwritable data bits,
  // as every register is a whole aligned word with at most eight
  // writable bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] write_lane;
  logic [1:0] read_lane;
  logic [23:0] data_unused;
  logic [2:0] strobe_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {write_index, write_lane} = s_axi_awaddr;
  assign {read_index, read_lane} = s_axi_araddr;
  assign data_unused = s_axi_wdata[31:8];
  assign strobe_unused = s_axi_wstrb[3:1];

  // accept writes and reads
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // Raise both write readies for one cycle after both channels were seen
  // valid, so that the address and the data always transfer together and
  // the readies still come straight from a flop.
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid;

      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // answer OKAY or SLVERR
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      write_error <= 1'b0;
    end else if (write_accept) begin
      write_error <= !write_mapped;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // hold off reads while an answer waits
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (read_accept) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      s_axi_arready <= !read_accept && !(s_axi_rvalid && !s_axi_rready);
    end
  end

  // decode the write address
  always_comb begin
    write_mapped = write_index == IDENT_INDEX
      || write_index == SHAPE_INDEX
      || write_index == BIST_CTRL_INDEX
      || write_index == BIST_STAT_INDEX;
    for (int p = 0; p < PARTITIONS; p++) begin
      write_mapped = write_mapped
        || write_index == KIND_INDEX + 10'(p)
        || write_index == PARK_INDEX + 10'(p)
        || write_index == BUSY_INDEX + 10'(p)
        || write_index == ISSUED_INDEX + 10'(p);
    end
    for (int i = 0; i < FAIL_WORDS; i++) begin
      write_mapped = write_mapped || write_index == BIST_FAIL_INDEX + 10'(i);
    end
  end

  // write the kind and park registers
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      cfg_kind <= '0;
      cfg_park <= '1;
    end else if (write_accept && s_axi_wstrb[0]) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (write_index == KIND_INDEX + 10'(p)) begin
          cfg_kind[8*p +: 8] <= s_axi_wdata[7:0];
        end
        if (write_index == PARK_INDEX + 10'(p)) begin
          cfg_park[8*p +: 8] <= s_axi_wdata[7:0];
        end
      end
    end
  end

  // toggle the start request
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      start_toggle <= 1'b0;
    end else if (write_accept && s_axi_wstrb[0] && s_axi_wdata[0] && write_index == BIST_CTRL_INDEX) begin
      start_toggle <= !start_toggle;
    end
  end

  // Show the fail bits only once a run is done. They keep the previous
  // run's result while BIST runs, so that a TAP capture never sees them
  // change under a stale done bit.
  assign fail_words = bist_status[DONE_BIT] ? {10'b0, fail_result} : '0;

  // select the read word
  always_comb begin
    read_word = '0;
    read_mapped = 1'b0;

    if (read_index == IDENT_INDEX) begin
      read_word = IDENT;
      read_mapped = 1'b1;
    end

    if (read_index == SHAPE_INDEX) begin
      read_word = SHAPE;
      read_mapped = 1'b1;
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      if (read_index == KIND_INDEX + 10'(p)) begin
        read_word = {24'b0, cfg_kind[8*p +: 8]};
        read_mapped = 1'b1;
      end
      if (read_index == PARK_INDEX + 10'(p)) begin
        read_word = {24'b0, cfg_park[8*p +: 8]};
        read_mapped = 1'b1;
      end
      if (read_index == BUSY_INDEX + 10'(p)) begin
        read_word = {22'b0, partition_idle[p], stat_queued[p], stat_busy[8*p +: 8]};
        read_mapped = 1'b1;
      end
      if (read_index == ISSUED_INDEX + 10'(p)) begin
        read_word = issued[p];
        read_mapped = 1'b1;
      end
    end

    if (read_index == BIST_CTRL_INDEX) begin
      read_mapped = 1'b1;
    end

    if (read_index == BIST_STAT_INDEX) begin
      read_word = {26'b0, bist_status};
      read_mapped = 1'b1;
    end

    for (int i = 0; i < FAIL_WORDS; i++) begin
      if (read_index == BIST_FAIL_INDEX + 10'(i)) begin
        read_word = fail_words[32*i +: 32];
        read_mapped = 1'b1;
      end
    end
  end

  // register the read answer
  always_ff @(posedge clk_axi) begin
    if (read_accept) begin
      s_axi_rdata <= read_word;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      read_error <= 1'b0;
    end else if (read_accept) begin
      read_error <= !read_mapped;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

endmodule
