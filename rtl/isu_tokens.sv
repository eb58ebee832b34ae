// Token array

module isu_tokens #(
  parameter int unsigned ROW_BITS = 512
) (
  input logic clk,
  input logic rst,

  // load returns from the pins
  input logic lret_valid,
  input logic [ROW_BITS-1:0] lret_data,
  input logic [5:0] lret_tag,

  // row being written, {queue, slot, row}
  output logic fill,
  output logic [5:0] fill_tag,

  // pop reads
  input logic read_en,
  input logic [5:0] read_addr,
  output logic [ROW_BITS-1:0] read_data,

  // memory BIST, SRAM index 16 + macro
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic [7:0] bist_fail
);

  localparam int unsigned MACROS = ROW_BITS / 64;

  logic [ROW_BITS-1:0] data_q;

  // register the return at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 1'b0;
    end else begin
      fill <= lret_valid;
    end
  end

  // capture the return row in every cycle
  // A gate enabled by lret_valid would be clocked far ahead of the mean
  // register arrival that the pin's budget counts from, so that path missed
  // after the clock tree. The register only matters when fill is set.
  always_ff @(posedge clk) begin
    data_q <= lret_data;
    fill_tag <= lret_tag;
  end

  // write the row in the next cycle; the tag is the array row
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    isu_regfile_64x64 u_regfile (
      .clk(clk),
      .rst(rst),
      .wen(fill),
      .waddr(fill_tag),
      .wdata(data_q[64*m +: 64]),
      .wmask({64{1'b1}}),
      .ren(read_en),
      .raddr(read_addr),
      .rdata(read_data[64*m +: 64]),
      .bist_active(bist_active),
      .bist_cmd(bist_cmd),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_fail(bist_fail[m])
    );
  end

  if (MACROS < 8) begin : g_narrow
    assign bist_fail[7:MACROS] = '0;
  end

endmodule
