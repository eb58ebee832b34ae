// Two-port register file with its test collar

module isu_regfile_64x64 (
  input logic clk,
  input logic rst,
  input logic wen,
  input logic [5:0] waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask,
  input logic ren,
  input logic [5:0] raddr,
  output logic [63:0] rdata,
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
  logic ram_wen;
  logic ram_ren;
  logic [5:0] ram_waddr;
  logic [5:0] ram_raddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;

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

  // take both ports while the test runs
  assign ram_wen = bist_active ? (cmd_q == BIST_WRITE) : wen;
  assign ram_ren = bist_active ? (cmd_q == BIST_READ) : ren;
  assign ram_waddr = bist_active ? addr_q : waddr;
  assign ram_raddr = bist_active ? addr_q : raddr;
  assign ram_wdata = bist_active ? {64{data_q}} : wdata;
  assign ram_wmask = bist_active ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_ram (
    .rdata_out(rdata),
    .raddr_in(ram_raddr),
    .waddr_in(ram_waddr),
    .ren_in(ram_ren),
    .wen_in(ram_wen),
    .wdata_in(ram_wdata),
    .wmask_in(ram_wmask),
    .rclk(clk),
    .wclk(clk)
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

  always_ff @(posedge clk) begin
    if (rst || (bist_active && cmd_q == BIST_CLEAR)) begin
      bist_fail <= 1'b0;
    end else if (compare_q && rdata != {64{expect_q}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
