// Register-file SRAM with its test collar

module isu_sram_64x256 (
  input logic clk,
  input logic rst,
  input logic ce,
  input logic we,
  input logic [5:0] addr,
  input logic [255:0] wdata,
  output logic [255:0] rdata,
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic bist_fail
);

  import isu_pkg::*;

  logic [1:0] cmd_q;
  logic [5:0] addr_q;
  logic data_q;
  logic compare_q;
  logic expect_q;
  logic check_q;
  logic [7:0] mismatch_q;
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_wdata;

  // register the broadcast command
  always_ff @(posedge clk) begin
    if (rst || !bist_active) begin
      cmd_q <= BIST_IDLE;
    end else begin
      cmd_q <= bist_cmd;
    end
    addr_q <= bist_addr;
    data_q <= bist_data;
  end

  // take the macro's ports while the test runs
  assign ram_ce = bist_active ? (cmd_q == BIST_WRITE || cmd_q == BIST_READ) : ce;
  assign ram_we = bist_active ? (cmd_q == BIST_WRITE) : we;
  assign ram_addr = bist_active ? addr_q : addr;
  assign ram_wdata = bist_active ? {256{data_q}} : wdata;

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wdata),
    .clk(clk),
    .ce_in(ram_ce)
  );

  // compare the word read one cycle earlier
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_active && cmd_q == BIST_READ;
    end
    expect_q <= data_q;
  end

  // compare in eight slices, then gather the slices a cycle later
  // The 256-bit compare behind the 240 ps read does not fit one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= compare_q;
    end
    if (compare_q) begin
      for (int slice = 0; slice < 8; slice++) begin
        mismatch_q[slice] <= rdata[32*slice +: 32] != {32{expect_q}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (bist_active && cmd_q == BIST_CLEAR)) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch_q != '0) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
