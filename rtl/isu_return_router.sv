// Load-return capture, south end

module isu_return_router #(
  parameter int unsigned LANES = 16
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // load return port
  input logic mem_ret_valid,
  input logic [32*LANES-1:0] mem_ret_data,
  input logic [8:0] mem_ret_tag,
  output logic mem_ret_credit,

  // captured return, one valid bit for each partition
  output logic [5:0] return_target,
  output logic [32*LANES-1:0] return_data,
  output logic [5:0] return_tag
);

  logic captured;
  logic capture_load;
  logic capture_clock;
  logic [5:0] target;

  // decode the partition from the tag
  always_comb begin
    target = '0;
    for (int p = 0; p < 6; p++) begin
      if (mem_ret_tag[8:6] == 3'(p)) begin
        target[p] = mem_ret_valid;
      end
    end
  end

  // capture the row
  assign capture_load = mem_ret_valid || rst;

  isu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    return_data <= mem_ret_data;
    return_tag <= mem_ret_tag[5:0];
  end

  // capture the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      return_target <= '0;
    end else begin
      captured <= mem_ret_valid;
      return_target <= target;
    end
  end

  // free the capture register a cycle later
  // Nothing north of this register can stall, because the partitions accept
  // every return, so every return frees its entry in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ret_credit <= 1'b0;
    end else begin
      mem_ret_credit <= captured;
    end
  end

endmodule
