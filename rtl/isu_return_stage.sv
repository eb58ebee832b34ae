// Load-return stage on the northward run

module isu_return_stage #(
  parameter int unsigned LANES = 16,
  parameter int unsigned TARGETS = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // return from the south
  input logic [TARGETS-1:0] in_target,
  input logic [32*LANES-1:0] in_data,
  input logic [5:0] in_tag,

  // return to the row and further north
  output logic [TARGETS-1:0] out_target,
  output logic [32*LANES-1:0] out_data,
  output logic [5:0] out_tag
);

  logic stage_load;
  logic stage_clock;

  // load the row only for partitions at or north of this row
  assign stage_load = in_target != '0 || rst;

  isu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    out_data <= in_data;
    out_tag <= in_tag;
  end

  // register the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_target <= '0;
    end else begin
      out_target <= in_target;
    end
  end

endmodule
