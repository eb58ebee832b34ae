// Two-flop synchronizer

module isu_sync2 (
  input logic clk,
  input logic d,
  output logic q
);

  logic meta;

  // sample the foreign level, then settle it for a cycle
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
